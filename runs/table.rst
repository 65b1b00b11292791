====
Runs
====

Each row is one flow run of the full netlist. Timing is setup at the SS
corner in ``func`` with the sign-off SDC, ideal clocks and wires estimated
from placement. Hold is the fast-corner figure with ideal clocks. Routing
overflow and DRC counts need a routed design, which no run has reached yet.

===== ================================ ========= =========== ============ =========== ========== ===== ==================
run   change                           stage     WNS (ps)    TNS (ps)     hold (ps)   overflow   DRC   cell area (um2)
===== ================================ ========= =========== ============ =========== ========== ===== ==================
r1    first synthesis, queues 2 deep   synthesis n/a         n/a          n/a         n/a        n/a   12,900
r2    node queues 4 deep               synthesis n/a         n/a          n/a         n/a        n/a   14,300
r3a   first full placement             placement -8,135      -76,893      -12.3       n/a        n/a   not read
r3b   scan_en free in the flow         placement -22.2       -22.2        +27.9       n/a        n/a   31,083 with macros
r4    stock tree, flow repair log      CTS       -421        -170,490     -515.9      n/a        n/a   +0.4% in repair
r5a   SDC read after the tree          CTS       -719        -5,599,184   not reached n/a        n/a   stopped
r5b   and scan_en untimed in the flow  CTS       -162.8      -13,810      not reached n/a        n/a   33,170 with macros
===== ================================ ========= =========== ============ =========== ========== ===== ==================

Records: r1 (trial synthesis and the context count), r2 (sustained rate and
the node queue depth), r3 (placement and the scan enable transition), r4 (first clock tree,
stopped in hold repair), r5 (clock tree with the SDC read again after it).
