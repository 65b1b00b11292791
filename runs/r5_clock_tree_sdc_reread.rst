===============================================
r5: clock tree with the SDC read again after it
===============================================

After r4 the flow builds the stock tree with its own repair off
(``SKIP_CTS_REPAIR_TIMING``) and runs ``flow/post_cts.tcl``, which sets
``clock_tree_built``, reads ``constraints/func.sdc`` again so that the port
delays count from the mean clock arrival, and then repairs timing.

A first try of this (r5a) still timed ``scan_en``, which the flow leaves
free, at half a period through its 25,000-load tree::

    [INFO RSZ-0094] Found 29367 endpoints with setup violations.
           0* | ... | -719.131 | -20647.7 | -5599184.0 | 29367 | u_reg_cfg.cfg_wdata\[28\]$_DFFE_PP_/SE

The enable is static in ``func`` and sign-off times it in ``shift`` at 10 ns,
so the flow now sets a false path from it (only when ``FLOW_SCAN_FREE`` is
set; sign-off reads the case analysis instead). With that (r5b) the same
repair starts from 1,142 endpoints::

    [INFO RSZ-0094] Found 1142 endpoints with setup violations.
           0* | ... | -228.087 | -19928.5 | -33701.1 | 1142 | g_expander\[1\].u_expander.g_record\[6\]...
         230* | ... | -162.755 |  -7420.9 | -13809.6 | 1142 | u_reg_cfg.reg_rdata\[21\]$_SDFFE_PP0P_/SI

Before repair the worst functional path was in the expander's order queue,
-228 ps, against +6.9 ps at placement, which is about the skew that the stock
tree adds. The worst after 230 moves is a scan hop into the configuration
chain, a path that only shift mode uses. The run was still in setup repair,
with hold repair to follow, when the session ended, so it produced no clock
tree database.

Next: the project's own clock script, with the SRAM clock pins tapped ahead
of the register tree inside the window of the specification, and the scan
hop into the configuration chain checked against the stitcher's domain rule.
