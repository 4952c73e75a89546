================================
R8 and R9: top clock tree and routing
================================

The top was placed again (R6's flow) on the routed partition's views from
R7: its LEF, which now blocks M1 to M6 over the partitions, and one
Liberty view for each corner, each written in a session with only that
corner loaded. Placement read WNS +49.7 ps and hold -18.9 ps before any
hold repair, with no overflow.

R8: hold repair ran out of buffers
==================================

The top's tree was built like the partition's: the five SRAM clock pins
taken off before the tree and hung on the nearest register leaf after it,
and the partitions' clock pins left on the tree as macro sinks, balanced
by the insertion delay that their views give. Hold repair then stopped::

    [INFO RSZ-0046] Found 1322 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -101.353 | -54149.277 | u_dispatcher/g_port[0].position[3]_reg/SI
        final |       0 |    4841 |            0 |    +0.6% | -19.861 | -2871.876 | u_reports/u_sram/u_macro/wd_in[11]
    [ERROR RSZ-0060] Max buffer count reached.

Most of the misses are scan paths between neighbouring flops of one
chain, which the flow times with ``scan_en`` free, and the writes into the
report SRAM. The top's 1,138 ungated registers span the whole 400 um band,
and its gated branches and the partitions' pins are balanced against each
other only coarsely, so neighbouring flops can sit on branches 100 ps
apart. The repair's buffer cap (30% of the instances) was raised to 60%
for R9, which keeps the tree as it is. A tree whose leaves follow the scan
order, or chains stitched by clock branch as well as by location, would
need far fewer buffers, and is left for the next pass.

R9: tree, routing and GDS of the top
====================================

With the cap at 60%, hold repair after the tree closed at the flow's
margin::

    [INFO RSZ-0046] Found 1322 endpoints with hold violations.
        final |       0 |    5470 |            0 |    +0.7% |   4.013 |   0.000 | adc_word[609]_reg/D
    worst slack max 15.20

The flow's report of the tree (``reports/cts.txt``, slow corner) shows
why so many buffers were needed::

    clk_core  190.88  538.86 latency   347.98 skew
    clk_mac   161.10  218.93 latency    57.83 skew
    clk_ring  163.59  331.75 latency   168.16 skew

The partition's view gives its ``clk_core`` pin an insertion delay of
253 ps at the slow corner (164 ps at the fast one), and the top's own
registers spread from 191 to 539 ps around it. Global routing had no
overflow on any layer (5.9% used). On routed parasitics hold fell to
-115 ps again, at the ADC input registers, whose inputs are budgeted
against the mean clock arrival, and 3,372 more hold buffers closed it::

    Total          4389227        256977            5.85%             0 /  0 /  0
    worst slack max 3.52
    worst slack min 3.22

The top now carries 8,842 hold buffers against about 13,000 cells of
logic. The spread of its tree is the first thing to fix in the next pass.
