.. ==========================================================================
.. cluster_route_7.rst : port buffers and port registers of the top
.. ==========================================================================

===============================
Runs cluster-route-7 to -10
===============================

1 Runs
======

The whole sign-off run of cluster-route-5 left two items of the top open
besides the command's bounding-box faults. These were six ports with no
buffer (``fab_rst_n`` and five scan outputs that tile pins drive), and the
``cfg_error`` registers of the outer dispatch nodes, clocked in the side
pockets 102.8 ps after the mean arrival of the port registers at SS against
58.8 ps allowed. Each run below is ``make -f tools/cluster.mk
cluster-final`` with 8 threads in a folder of its own, on the views of run
tile-route-5, and keeps the changes of the runs before it. Each was judged
by ``signoff run --only structure,clocks,electrical,slack`` in a folder of
its own. The table gives the change of each run.

=================  ======================================================
Run                Change
=================  ======================================================
cluster-route-7    every input buffered at its loads and every output that
                   a cell other than a buffer drives buffered in the
                   nearest pocket (the port keeps its own net), and every
                   ``cfg_error`` register, with its pin, moved to the top
                   of the centre pocket, with the repeaters that placement
                   had strung behind it removed
cluster-route-8    each chain of the top ends on its flop in the centre
                   pocket nearest its scan output
cluster-route-9    each chain also starts on its flop in the centre pocket
                   nearest its scan input, and the input's buffer follows
                   that flop
cluster-route-10   the repair on the extracted routes keeps 20 ps of hold
                   in hand instead of 5
=================  ======================================================

2 Results
=========

Setup and hold are the flow's final report (worst corner, mode ``func``).
The last two columns are those of the command's run on the same layout.

=================  ==========  =========  =========  ===========================  ==================
Run                Setup WNS   Hold WNS   Route DRC  Port skew at SS, clk         Hold at FF (sign-off)
=================  ==========  =========  =========  ===========================  ==================
cluster-route-7    0.0 ps      +7.8 ps    0          130.9 ps, 3 of 14 over       not run
cluster-route-8    +41.1 ps    +5.6 ps    0          139.3 ps, 2 of 13 over       +0.5 ps
cluster-route-9    +31.1 ps    +5.9 ps    0          22.4 ps, 0 of 13 over        -7.3 ps, 10 endpoints
cluster-route-10   +31.1 ps    +15.3 ps   0          23.2 ps, 0 of 13 over        +5.8 ps
=================  ==========  =========  =========  ===========================  ==================

The setup figure of 0.0 ps in cluster-route-7 is a lockup latch's input,
where the latch borrows from the half cycle behind it, as in run
cluster-route-4.

3 Findings
==========

Port buffers. The attempt after cluster-route-5 had moved each buffered
output port to a new net and left the old net, now between the tile pin and
the buffer, with the port's name. The written netlist then read that net as
the port itself, so the command found two drivers on four scan outputs and
four loops through the buffers. The script now keeps every port on its own
net and moves the driver instead. The ``structure`` and ``electrical``
checks pass from cluster-route-7 on.

Port registers. Moving the ``cfg_error`` registers into the centre pocket
did not close the clock check alone, because the first and last flops of
the top's own chains are port registers too (their scan input and output
are timed in both modes), and the reorder by clock leaf had put the end of
chain 9 (cluster-route-7) and then the start of chain 10 (cluster-route-8)
in the left side pocket, 131 and 139 ps after the mean. With both ends of
every chain on centre flops (cluster-route-9) no port register is over.

Hold at FF. In cluster-route-9 the command's extraction read ten paths from
the hub into the left pocket's skid registers 7.3 ps short of hold, where
the flow's own extraction had them 5.9 ps over. Their capture clock runs
97 ps along one long leaf into the side pocket. The repair on the routed
database now keeps 20 ps of hold in hand. In cluster-route-10 that repair
added 1,454 cells (44,774 in all, 8,362.8 um2), the command reads hold at
+5.8 ps at FF and setup at +22.3 ps at SS, and the flow's global route is
the same as that of cluster-route-9 (1,913 tracks of overflow), since the
change comes after it. The gap of about 10 ps between the two extractions on
these paths is not traced. The whole sign-off run of cluster-route-10 is
recorded in ``signoff_cluster_2.rst``.

A rebuild of the top from a clean folder at commit ``f2600e4``, whose
scripts differ from those of cluster-route-10 in a comment only, with the
same 8 threads, wrote a DEF and a netlist identical to those of
cluster-route-10, byte for byte (17 minutes).
