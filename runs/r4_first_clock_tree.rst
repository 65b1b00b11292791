==================================
r4: first clock tree, stopped
==================================

The placed database of r3 was taken through the flow's stock clock tree step
(``do-cts``) with no project clock script, to see where the tree stands. The
tree builder put the 385 SRAM and register-bank clock pins on one macro tree
of depth 4 to 5 with 273 um of average sink wire, and the registers on
another of 1,475 sinks. The run was stopped in hold repair, which had not
converged after 40 minutes::

    [INFO RSZ-0046] Found 43082 endpoints with hold violations.
            0 |  0 |   0 | 0 | +0.0% | -555.718 | -5081567.500 | u_reg_core.transfer_wdata[21]$_DFF_P_/SI
        10650 |  0 | 843 | 0 | +0.4% | -515.896 |  -444006.562 | u_reg_core.transfer_wdata[21]$_DFF_P_/SI

Setup repair before it had stopped at -421 ps on ``scan_out[1]``.

The cause is the constraints, not the tree. The flow read the SDC once,
before the tree, so every port delay still counted from an ideal clock. With
about 500 ps of insertion delay, each input with a minimum delay of 0 shows a
hold miss of that size (the ingress descriptor registers lead the list), and
each output loses the same amount of setup. The sign-off SDC counts port
delays from the mean clock arrival once ``clock_tree_built`` is set, so the
flow must read it again after the tree, before repair
(``SKIP_CTS_REPAIR_TIMING`` and a post-tree hook). The SRAM clock tap of the
specification also needs the project's own clock script, since the stock
tree clocks the SRAMs on their own tree.

Not produced: a clock tree database, any routed result.
