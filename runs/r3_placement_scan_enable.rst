============================================
r3: placement and the scan enable transition
============================================

The first placements of the full netlist showed a worst setup slack of
-8,135 ps at the slow corner, on every path into an SRAM enable::

    g_bank[7].u_bank.u_sram.ce_in (net)   slew 79091.34
    g_bank[7].u_bank.u_sram.u_macro/ce_in  8998.21 arrival   -8135.21 slack

The SRAM wrapper gates the enable with ``scan_en``. With ``scan_en`` held at 0
by case analysis in the flow's SDC, the resizer left its net unbuffered, and
after the scan flops were swapped in it had about 25,000 loads. The timer still
took the transition of that constant pin, 315 ns, into the enable gates.

The flow now reads the functional SDC with ``scan_en`` left free
(``FLOW_SCAN_FREE``), so the enable net gets its buffer tree and the shift
paths get hold repair. Sign-off still reads the same file with the case
analysis. The same run also stitched the 16 scan chains after global
placement.

Figures are from ``3_place.odb`` of that run, timed with the sign-off SDC in
``func`` at the SS corner with 5% derates, ideal clocks and wires estimated
from placement.

================================== ============ ===========
figure                             before       after
================================== ============ ===========
worst setup slack                  -8,135 ps    -22.2 ps
total negative slack               -76.9 ns     -22.2 ps
worst register-to-register slack   -8,135 ps    +6.9 ps
worst hold slack (ideal clocks)    -12.3 ps     +27.9 ps
farthest-bank return (bank 10)     not read     +530.4 ps
SLVT share of cells                not read     12.6%
utilization after placement        51%          50.4%
================================== ============ ===========

The one remaining violation is ``scan_out[1]``, an output port timed in
``func`` with half the period as its budget: the last flop of chain 1 drives
55 fF of wire to the south edge through one ``BUFx2``. The worst register
path, +6.9 ps, runs from ``ing1_valid`` through the arrival queue's walker
fold into ``u_ingress.u_arrival.g_entry[1].walker[1]``.

The run was made at the commit that first left ``scan_en`` free in the flow,
where the flow still timed it at half a period. The false path that the flow
now sets on it came after run r4.

Not run at this stage: clock tree, routing, extraction, the fast corner with
real clocks, and the ``shift`` mode.
