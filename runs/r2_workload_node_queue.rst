================================================
r2: sustained rate and the node queue depth
================================================

The first bench run on the integrated RTL failed its workload run::

    BENCH FAIL cycle 6464: sustained rate 3.621 replicas per cycle, below 4.0

Each lane carried 1,358 replicas in the 1,500-cycle window, so the copies
were spread evenly and the loss was idle time on every lane, while ingress
ready was high in only 364 of the 1,500 cycles. Lists of one, two or three
nodes alone each gave 4.0. Only the mix fell short.

The cause is the pause of a walk at a full node queue. An expander takes its
walker's packets in arrival order. With two entries a context, a three-node
list read ahead of its turn holds two nodes and pauses. When it reaches the
head of the expander, its third read starts only after a pop, a full 8-cycle
read loop later, and the expander idles for that time. In the mix, that loop
costs more than the average packet's share of the lanes, so the walker's
queue fills and the shared arrival queue holds both ports.

The node queues were made four entries deep, so a list of up to four nodes is
read without a pause. The same run then gave 4.000, and every other run still
passed.

=========================== ============== ============
figure                      two entries    four entries
=========================== ============== ============
replicas per cycle          3.621          4.000
cells                       85,206         96,024
=========================== ============== ============
