=================================================
r13: a bound on the urgent priority of the lanes
=================================================

The slot scheduler change made at freeze serves first, on each lane, a
walker whose walk queue is full. Its design review found that the priority
had no bound (findings A1 and A2). With walkers 0 and 1 urgent in turn, or
walker 0 urgent beside walker 1's long list, a third walker's copies on lane
0 waited until the other walkers' traffic ended. Urgent walkers now have an
arbiter of their own on each lane and take at most three grants in a row
while another walker waits there, and the plain round robin's pointer moves
only on its own grants. The fix had a review of its own, which found that
a walker urgent every other cycle was never counted as passed over, so the
run never reached three (F1). The run now counts whenever a walker other
than the one granted has a copy waiting.

The bench has a new run, ``test=urgent``, with the three cases. Each was
run on the RTL before the change, on the first fix and on the final one.

=============================================== ========== ========== ==========
walker 2's copies done after the release        at freeze  first fix  final
=============================================== ========== ========== ==========
two urgent walkers in turn (bound 200)          2,173      118        118
one urgent walker beside a backlog (bound 200)  2,722      154        156
walker 2 urgent every other cycle (bound 100)   not run    239        19
=============================================== ========== ========== ==========

The workload gives 4.000 replicas per cycle on seeds 1 to 20 with the final
fix, and every other bench run passes. The synthesis and placement figures
below are from the flow's ``make place`` on the final RTL at two threads.

=========================== ============ ============
figure                      r12 RTL      final fix
=========================== ============ ============
synthesized cells           98,678       98,830
area with macros (um2)      28,741       28,775
placed setup, SS (ps)       -3.6         +4.7
slew, fanout violations     0, 0         0, 0
=========================== ============ ============

The placed figures use ideal clocks and placement wires, as in run r3; both
are within 5% of the 943 ps period.

Not run for this change: clock tree, routing, sign-off, the gate-level
runs and the mutant draw. The full run of this RTL is the next one.
