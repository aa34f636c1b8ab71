Speed grade
===========

The 1.3 GHz grade runs the core clock at 0.769 ns and the control clock,
divided by two from it, at 1.538 ns, with every port budget at the same share
of the period as at 1.2 GHz (``constraints/fast/func.sdc``). This record
first times release 1.2's routed layout as it stands at that clock, to find
where the time goes, and then gives each measure that followed with the line
of the table that it attacks, its predicted gain and its measured gain.

Release 1.2 at 0.769 ns
-----------------------

The layout is release 1.2's final layout from its release run (commit
65c8183, final DEF sha256 9fabd3c3), timed with no other change under the
grade's functional constraints, ``scan_en`` at 0, at the slow corner, on the
parasitics that sign-off extracted for it at SS. The timer is the router's
(``flow/speed_grade.tcl``, ``make speed-grade-1.2``, which runs sign-off's
timing on release 1.2 first for its extraction). On the same layout and
extraction at 0.833 ns it reads +22.4 ps against sign-off's +21.9 ps, so it
is 0.5 ps more hopeful than sign-off. On the flow's own extraction it reads
+16.4 ps. The tables below come from ``scripts/speed_grade.py``, which sorts
the endpoints by the stage of the specification's pipeline table that their
capture register closes, by unit, and by the port interface at either end of
the path. Rows below the table's stages are the logic outside the K read to p
pipeline. In the worst-path tables, times are in ps, the launch and capture
clock columns give the clock's insertion at the launching and capturing
register (late and early), the setup column gives the register's setup time
or, at an output port, the output delay, and the length is the path's wire
length with the distance from start to end in parentheses.

Of 60,646 setup endpoints, 753 fail. The worst slack is -41.0 ps and the TNS
-6,078.5 ps. Setup at the slow corner is met at 810 ps (1,234 MHz), with
every port budget scaled with the period.

By stage
~~~~~~~~

=============================  =========  =======  ==========  ========
group                          endpoints  failing  worst (ps)  TNS (ps)
=============================  =========  =======  ==========  ========
clock gate enables             292        0        15.6        0.0
0 to 3, K read                 384        0        32.0        0.0
+1, k register                 512        0        82.5        0.0
+2, significand product        896        14       -21.0       -133.5
+3, alignment                  2432       0        97.3        0.0
4 to 7, lane sum               2496       123      -37.7       -1706.5
8 to 10, carry-save reduction  1197       0        15.3        0.0
11, carry-propagate add        88         0        0.8         0.0
12 to 13, FP32 conversion      226        0        89.0        0.0
14 to 15, bias add             448        0        9.5         0.0
16 to 17, multiply by log2(e)  279        8        -34.6       -113.0
18, ceiling and fraction       88         3        -4.0        -7.8
19, running max and table      321        0        5.6         0.0
20, interpolation and shift    44         0        24.9        0.0
21 to 22, broadcast            1710       0        5.8         0.0
V read and v register          2078       0        60.2        0.0
PV product                     2240       70       -16.8       -358.5
PV accumulate                  10240      459      -26.3       -3188.0
lane control                   3406       0        93.1        0.0
query load and norm            6502       75       -36.0       -530.2
bound test and scheduling      5889       1        -41.0       -41.0
fill                           3238       0        5.7         0.0
drain and partial out          14983      0        3.1         0.0
control registers and resets   258        0        96.8        0.0
output ports                   399        0        18.1        0.0
=============================  =========  =======  ==========  ========

By unit
~~~~~~~

============  =========  =======  ==========  ========
group         endpoints  failing  worst (ps)  TNS (ps)
============  =========  =======  ==========  ========
qk_lane       12384      137      -37.7       -1840.0
pv_lane       28800      529      -26.3       -3546.5
score_reduce  1601       0        0.8         0.0
softmax_unit  1534       11       -34.6       -120.7
kv_buffer     5190       0        5.7         0.0
q_buffer      2406       75       -36.0       -530.2
tile_sched    5890       1        -41.0       -41.0
partial_out   2183       0        3.1         0.0
axil_regs     253        0        137.7       0.0
tile top      6          0        96.8        0.0
output ports  399        0        18.1        0.0
============  =========  =======  ==========  ========

By port interface
~~~~~~~~~~~~~~~~~

=============================================  =========  =======  ==========  ========
group                                          endpoints  failing  worst (ps)  TNS (ps)
=============================================  =========  =======  ==========  ========
query in (``q_``)                              432        62       -13.6       -362.3
KV fill (``kv_``)                              1100       0        5.7         0.0
descriptors (``desc_``)                        999        0        16.3        0.0
fetch requests (``fetch_``)                    68         0        43.1        0.0
partials out (``part_``)                       505        0        3.1         0.0
control registers (``s_axi_``, ``ctl_rst_n``)  163        0        347.6       0.0
resets, phase and scan                         66         0        64.1        0.0
=============================================  =========  =======  ==========  ========

Setup slack histogram, ps
~~~~~~~~~~~~~~~~~~~~~~~~~

============  =========
slack (ps)    endpoints
============  =========
below -50     0
-50 to -40    1
-40 to -30    9
-30 to -20    37
-20 to -10    178
-10 to 0      528
0 to 10       823
10 to 20      1179
20 to 30      1269
30 to 40      1313
40 to 50      1164
50 to 100     3833
100 and over  50312
============  =========

Worst path of each stage, ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  =====  =====  ====  ======  ===========  ============  =============  =====  ============================================  =====================================================
group                          slack  cell   wire  levels  length (um)  launch clock  capture clock  setup  startpoint                                    endpoint
=============================  =====  =====  ====  ======  ===========  ============  =============  =====  ============================================  =====================================================
clock gate enables             15.6   48.9   13.7  3       99 (98)      712.1         114.7          68.4   kv_valid                                      u_kv_buffer.g_stage[0].u_gate.u_cell/ENA
0 to 3, K read                 32.0   213.0  28.6  6       157 (106)    710.6         265.1          24.7   kv_valid                                      u_kv_buffer.macro_enable[0][0][1]$_SDFF_PP0_/D
+1, k register                 82.5   558.6  40.3  7       97 (90)      314.4         274.1          40.9   u_kv_buffer.rank_select[0][1]$_SDFF_PP0_/QN   g_slice[0].u_qk.k_operand[0]$_DFF_P_/D
+2, significand product        -21.0  708.0  6.5   19      59 (6)       307.6         269.5          34.4   g_slice[28].u_qk.stage_rank[2][1]$_DFF_P_/QN  g_slice[28].u_qk.product[4]$_DFF_P_/D
+3, alignment                  97.3   596.5  4.7   9       22 (12)      313.5         265.0          38.1   g_slice[14].u_qk.product[12]$_DFF_P_/QN       g_slice[14].u_qk.aligned[7]$_DFF_P_/D
4 to 7, lane sum               -37.7  738.7  1.9   21      17 (6)       322.1         274.1          35.2   g_slice[1].u_qk.lane_sum[0]$_DFF_P_/QN        g_slice[1].u_qk.lane_sum[23]$_DFF_P_/D
8 to 10, carry-save reduction  15.3   660.0  5.2   12      69 (14)      309.4         273.7          39.8   g_slice[24].u_qk.lane_sum[32]$_DFF_P_/QN      u_reduce.group_sum[3][32]$_DFF_P_/D
11, carry-propagate add        0.8    706.5  2.4   16      23 (6)       313.7         266.4          19.8   u_reduce.total_carry[6]$_DFF_P_/QN            u_reduce.magnitude[31]$_DFF_P_/D
12 to 13, FP32 conversion      89.0   542.0  43.3  12      179 (150)    313.1         267.8          36.3   u_sched.issue_valid$_SDFFE_PP0P_/QN           u_reduce.score_distance[20]$_DFFE_PP_/D
14 to 15, bias add             9.5    660.3  5.3   18      40 (26)      320.5         259.6          19.9   u_softmax.bias[23]$_DFF_P_/QN                 u_softmax.u_add.aligned[0]$_DFF_P_/D
16 to 17, multiply by log2(e)  -34.6  713.6  4.7   10      13 (11)      309.2         260.1          37.9   u_softmax.x1_significand[14]$_DFF_P_/QN       u_softmax.u_scale.partial_sum[25]$_DFF_P_/D
18, ceiling and fraction       -4.0   700.1  3.2   17      32 (27)      307.0         258.1          17.8   u_softmax.x_significand[5]$_DFF_P_/QN         u_softmax.ceiling[26]$_DFF_P_/D
19, running max and table      5.6    704.5  4.2   21      45 (20)      305.1         269.6          32.5   u_softmax.running_max[0]$_SDFFE_PP0P_/QN      u_softmax.drop[1]$_SDFF_PP0_/D
20, interpolation and shift    24.9   688.3  1.7   17      18 (10)      303.3         257.3          21.4   u_softmax.interpolation[2][2]$_DFF_P_/QN      u_softmax.probability[3]$_DFF_P_/D
21 to 22, broadcast            5.8    688.1  6.1   17      28 (10)      303.2         258.3          31.2   u_softmax.shift[1]$_DFFE_PP_/QN               u_softmax.running_sum[39]$_DFFE_PP_/D
V read and v register          60.2   468.2  58.2  13      213 (166)    310.9         203.4          50.0   u_kv_buffer.write_slot$_SDFF_PP0_/QN          u_kv_buffer.g_rank[0].g_half[0].u_v.u_macro/wd_in[42]
PV product                     -16.8  723.2  4.1   17      29 (16)      310.4         263.7          20.7   g_slice[12].u_pv.v_operand[6]$_DFF_P_/QN      g_slice[12].u_pv.product[18]$_DFF_P_/D
PV accumulate                  -26.3  685.9  13.9  22      79 (32)      320.1         268.8          38.0   g_slice[6].u_pv.update_select[3]$_DFF_P_/QN   g_slice[6].u_pv.accumulator[55]$_DFF_P_/D
lane control                   93.1   492.6  64.0  11      288 (222)    315.3         257.5          48.4   rst_core$_DFF_P_/QN                           g_slice[31].u_qk.stage_valid[0]$_SDFF_PP0_/D
query load and norm            -36.0  707.3  2.9   18      28 (22)      318.7         268.9          38.7   u_q_buffer.pair_sum[6][0]$_DFF_P_/QN          u_q_buffer.quad_sum[1][19]$_DFF_P_/D
bound test and scheduling      -41.0  737.1  1.9   24      30 (19)      320.6         268.0          17.8   u_sched.stage5_excess[0]$_DFF_P_/QN           u_sched.stage6_skip$_DFF_P_/D
fill                           5.7    241.8  18.2  8       124 (114)    712.1         264.1          30.3   kv_valid                                      u_kv_buffer.target_count[1]$_SDFF_PP0_/D
drain and partial out          3.1    336.3  11.8  11      112 (83)     626.5         263.1          29.3   part_ready                                    u_partial.queue_count[3]$_SDFF_PP0_/D
control registers and resets   96.8   188.6  3.8   5       53 (50)      699.4         266.8          22.3   rst_n                                         rst_core$_DFF_P_/D
output ports                   18.1   317.7  15.3  12      119 (88)     325.0         267.1          347.0  u_q_buffer.row[0]$_SDFFE_PP0P_/QN             q_ready
=============================  =====  =====  ====  ======  ===========  ============  =============  =====  ============================================  =====================================================

Worst path of each unit, ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =====  =====  ====  ======  ===========  ============  =============  =====  ===========================================  ===========================================
group         slack  cell   wire  levels  length (um)  launch clock  capture clock  setup  startpoint                                   endpoint
============  =====  =====  ====  ======  ===========  ============  =============  =====  ===========================================  ===========================================
qk_lane       -37.7  738.7  1.9   21      17 (6)       322.1         274.1          35.2   g_slice[1].u_qk.lane_sum[0]$_DFF_P_/QN       g_slice[1].u_qk.lane_sum[23]$_DFF_P_/D
pv_lane       -26.3  685.9  13.9  22      79 (32)      320.1         268.8          38.0   g_slice[6].u_pv.update_select[3]$_DFF_P_/QN  g_slice[6].u_pv.accumulator[55]$_DFF_P_/D
score_reduce  0.8    706.5  2.4   16      23 (6)       313.7         266.4          19.8   u_reduce.total_carry[6]$_DFF_P_/QN           u_reduce.magnitude[31]$_DFF_P_/D
softmax_unit  -34.6  713.6  4.7   10      13 (11)      309.2         260.1          37.9   u_softmax.x1_significand[14]$_DFF_P_/QN      u_softmax.u_scale.partial_sum[25]$_DFF_P_/D
kv_buffer     5.7    241.8  18.2  8       124 (114)    712.1         264.1          30.3   kv_valid                                     u_kv_buffer.target_count[1]$_SDFF_PP0_/D
q_buffer      -36.0  707.3  2.9   18      28 (22)      318.7         268.9          38.7   u_q_buffer.pair_sum[6][0]$_DFF_P_/QN         u_q_buffer.quad_sum[1][19]$_DFF_P_/D
tile_sched    -41.0  737.1  1.9   24      30 (19)      320.6         268.0          17.8   u_sched.stage5_excess[0]$_DFF_P_/QN          u_sched.stage6_skip$_DFF_P_/D
partial_out   3.1    336.3  11.8  11      112 (83)     626.5         263.1          29.3   part_ready                                   u_partial.queue_count[3]$_SDFF_PP0_/D
axil_regs     137.7  383.8  27.8  5       186 (185)    317.7         193.2          82.1   phase_registered$_DFF_P_/QN                  u_ctl_gate.u_cell/ENA
tile top      96.8   188.6  3.8   5       53 (50)      699.4         266.8          22.3   rst_n                                        rst_core$_DFF_P_/D
output ports  18.1   317.7  15.3  12      119 (88)     325.0         267.1          347.0  u_q_buffer.row[0]$_SDFFE_PP0P_/QN            q_ready
============  =====  =====  ====  ======  ===========  ============  =============  =====  ===========================================  ===========================================

Worst path of each port interface, ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  =====  =====  ====  ======  ===========  ============  =============  =====  =====================================  ===========================================
group                                          slack  cell   wire  levels  length (um)  launch clock  capture clock  setup  startpoint                             endpoint
=============================================  =====  =====  ====  ======  ===========  ============  =============  =====  =====================================  ===========================================
query in (``q_``)                              -13.6  341.8  5.0   10      42 (21)      663.3         269.9          17.3   q_valid                                u_q_buffer.macro_write_data[53]$_DFFE_PP_/D
KV fill (``kv_``)                              5.7    241.8  18.2  8       124 (114)    712.1         264.1          30.3   kv_valid                               u_kv_buffer.target_count[1]$_SDFF_PP0_/D
descriptors (``desc_``)                        16.3   221.6  30.3  7       155 (94)     711.9         252.2          16.0   desc_valid                             u_sched.queue_distance[3][10]$_DFFE_PP_/D
fetch requests (``fetch_``)                    43.1   257.5  27.5  4       114 (112)    310.8         267.1          384.0  u_sched.fetch_pending$_SDFFE_PP0P_/QN  fetch_valid
partials out (``part_``)                       3.1    336.3  11.8  11      112 (83)     626.5         263.1          29.3   part_ready                             u_partial.queue_count[3]$_SDFF_PP0_/D
control registers (``s_axi_``, ``ctl_rst_n``)  347.6  464.2  4.7   11      31 (26)      934.9         272.1          33.7   s_axi_awaddr[10]                       u_regs.margin[22]$_SDFFE_PP0P_/D
resets, phase and scan                         64.1   241.6  1.2   7       23 (18)      699.4         275.5          13.2   scan_in[5]                             u_sched.row_loaded[3]$_SDFFE_PP0P_/SI
=============================================  =====  =====  ====  ======  ===========  ============  =============  =====  =====================================  ===========================================

Every failing path is short and deep. The worst path of each failing stage
has 17 to 24 levels of logic with 686 to 739 ps of cell delay, and 2 to 14 ps
of wire over 13 to 79 um. Launch clocks arrive late by 45 to 54 ps over the
early capture clocks, most of it the 5% derate on about 300 ps of insertion,
and the reconvergence credit gives 24 ps of it back, so skew between
neighbours is not the cause. Release 1.2 was synthesized and repaired for
0.833 ns, and the repair stops where a path meets its clock, so these paths
keep the logic and cell sizes that 0.833 ns needed. The failing lines are the
bound test (-41.0 ps, one register), the lane sum (-37.7 ps, 123 endpoints),
the query norm in ``q_buffer`` (-36.0 ps), the multiply by log2(e)
(-34.6 ps), the PV accumulate (-26.3 ps, 459 endpoints), the significand
product (-21.0 ps), the PV product (-16.8 ps), the query input port into the
query buffer's write data (-13.6 ps, through four hold buffers) and the
ceiling (-4.0 ps). The lane sum and the PV accumulate are loops through their
own registers, so a clock offset can't serve them. The bound test's register
feeds paths with 117 ps of slack, the multiply's first stage a second with
40 ps and the significand product the alignment with 97 ps, so those three
could take a later clock.

Measures
--------

Each measure below was judged on the routed layout, since the bus coupling
cases that ended up binding exist only there. A full implementation of the
grade from synthesis to the final stage takes about five minutes at 8 threads
on this machine, so each was run in full. Runs other than the released one
were made in build folders of their own with the named settings added to
``FAST_PNR_SETTINGS`` (``make fast FAST_BUILD=... FAST_PNR_SETTINGS=...``) at
4 threads. Slacks are setup at SS in functional mode, on the flow's own
extraction (the tile alone) and in the project's bus coupling cases
(``make check-coupling``).

Synthesis and repair to the grade's clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lines attacked are every failing line of the table above, whose cause is
logic depth and cell size chosen for 0.833 ns: the bound test (-41.0 ps), the
lane sum (-37.7), the query norm (-36.0), the multiply (-34.6), the PV
accumulate (-26.3), the significand product (-21.0), the PV product (-16.8),
the ``q_`` input (-13.6) and the ceiling (-4.0). The grade's build maps and
repairs to its own constraints, so synthesis picks faster structures and the
repair sizes and swaps thresholds until 0.769 ns is met. Synthesis predicted
the clock met with 7 ps to spare by its estimate of the layout, which was the
predicted gain: every line to about 0 to +7 ps.

Measured on the released layout, every line meets 0.769 ns on the tile's own
wires, the worst at +3.2 ps on the flow's extraction (the PV accumulate and
the ``desc_ready`` output, +3.4 ps in the table's own run). The gains per line
are in the table of release 2.0 below. Synthesis gave 120,639 cells, 5.6% over
release 1.2's 114,272, and the repair took the SLVT share from 16.02% to
24.09% of cells, against the limit of 25%. Utilization rose from 70.08% to
70.78%. This is the released measure.

The coupling cases then failed. With the bus quiet the worst setup slack is
-9.2 ps (2 endpoints), with it switching -29.5 ps (184 endpoints, TNS
-1,532 ps), and with early arrivals sped up -28.5 ps (260 endpoints). The same
layout met 0.833 ns by +21.9 ps at sign-off and +10.5 ps with the bus
switching, so the coupling costs this layout about 33 ps against 11 ps at
release 1.2: the repair used the slack to the last picosecond, and the paths
that the bus slows most are long scheduler and port paths whose nets run on
M7, where every track lies beside a bus track. On the worst scheduler path,
``u_sched.issue_rank[0]`` to ``u_sched.row_last``, cell delay rose from 547 to
660 ps and wire delay from 39 to 57 ps with the bus switching, through an
``OR2x2`` and an ``INVx1`` whose nets doubled to 29 and 15 fF.

Sizing priced higher
~~~~~~~~~~~~~~~~~~~~

The line attacked is the switching case's scheduler and port rows, where weak
drivers meet loads that the bus doubles. The repair stopped on all three
routed rounds with room left, because at its default price of area a step
gained less than it cost. With a higher price (``REPAIR_AREA_PER_PERIOD=10``)
and more rounds (``REPAIR_EFFORT=high``), predicted: the drivers of the
coupled nets upsized, and the switching case within about 10 ps of the tile.

Measured: at global route the tile went from -10.6 to +2.5 ps, but after
detailed routing it read -4.3 ps, and the switching case -29.4 ps at 56
endpoints (TNS -328 ps), the quiet case -6.8 ps and the speedup case
-28.4 ps. The worst endpoints moved to the port paths, ``part_ready`` into
the partial output register and ``desc_ready``, which the repair can't
resize through their held port buffers. The price alone
(``REPAIR_AREA_PER_PERIOD=10``) gave -20.8 ps on the tile after routing, and
with spacing for long late nets added (``REPAIR_WIDE_LATE_NETS=1``) the
layout was the same, as no net took the rule. Pricing only the routed repair
(``REPAIR_ROUTED_AREA_PER_PERIOD=20``) changed nothing, since that repair took
its changes back as worse when timed in full, and with ``REPAIR_EFFORT=high``
beside it the tile read -5.3 ps and the switching case -48.4 ps. Not
adopted, since the tile alone then misses 0.769 ns.

Long nets off M7
~~~~~~~~~~~~~~~~

The line attacked is the coupling itself: 7,171 of the tile's nets lie beside
a bus track, 13.5 pF in all. A larger global-route adjustment on M7
(``M7_ROUTE_ADJUSTMENT=0.7`` against 0.25) keeps most long nets on M5 and M6,
predicted to bring the switching case within about 10 ps of the tile.

Measured: the nets moved, but the detours cost more than the coupling. The
tile read -21.8 ps at global route, and the switching case -46.0 ps at 814
endpoints. With ``REPAIR_EFFORT=high`` added the tile met by +3.4 ps after
routing, but the quiet case read -15.4 ps, the switching case -33.5 ps and
the speedup case -39.1 ps. Not adopted.

What is left
~~~~~~~~~~~~

Three layout measures, each against a different cause that the tables name,
missed the coupling cases. The released layout meets the grade's clock on the
tile's own wires and misses it with the chip's bus beside it. With every port
budget scaled with the period, the quiet case meets setup at 786 ps
(1,272 MHz) and the switching and speedup cases at 799 ps (1,252 MHz). What
limits them is the bus's coupling on long nets of the scheduler, the port
paths and the PV accumulators. A clock offset can't serve the PV accumulate,
which is a loop, and the port paths count from the mean clock arrival. The
RTL measures of the job (a pipeline stage moved, the spare cycle of K read to
p latency) were not tried, since the tile meets the table's lines without
them and the misses left are on the scheduler's and ports' long wires, not in
the K read to p pipeline.

Release 2.0's layout at 0.769 ns
--------------------------------

The released layout (``make fast``) timed as release 1.2's was above, on the
parasitics that sign-off extracted for it at SS (``make speed-grade``). The
column "worst before" is release 1.2's figure from the first table, so that
each line's measured gain can be read from it. Every line meets 0.769 ns on
the tile's own wires. The worst endpoint is the ``desc_ready`` output at
+3.4 ps, and the worst internal line the query norm at +12.2 ps. The shortest
period that the layout meets with every port budget scaled is 769 ps, to the
picosecond of the search.

By stage
~~~~~~~~

=============================  =========  =======  ==========  ========  =================
group                          endpoints  failing  worst (ps)  TNS (ps)  worst before (ps)
=============================  =========  =======  ==========  ========  =================
clock gate enables             292        0        19.4        0.0       15.6
0 to 3, K read                 384        0        58.7        0.0       32.0
+1, k register                 512        0        140.9       0.0       82.5
+2, significand product        896        0        25.6        0.0       -21.0
+3, alignment                  2432       0        91.3        0.0       97.3
4 to 7, lane sum               2496       0        18.1        0.0       -37.7
8 to 10, carry-save reduction  1197       0        39.3        0.0       15.3
11, carry-propagate add        88         0        41.1        0.0       0.8
12 to 13, FP32 conversion      226        0        90.0        0.0       89.0
14 to 15, bias add             448        0        27.9        0.0       9.5
16 to 17, multiply by log2(e)  279        0        57.9        0.0       -34.6
18, ceiling and fraction       88         0        56.1        0.0       -4.0
19, running max and table      321        0        27.4        0.0       5.6
20, interpolation and shift    44         0        44.8        0.0       24.9
21 to 22, broadcast            1710       0        103.2       0.0       5.8
V read and v register          2078       0        94.4        0.0       60.2
PV product                     2240       0        23.8        0.0       -16.8
PV accumulate                  10240      0        14.1        0.0       -26.3
lane control                   3406       0        130.6       0.0       93.1
query load and norm            6502       0        12.2        0.0       -36.0
bound test and scheduling      5889       0        15.8        0.0       -41.0
fill                           3238       0        19.7        0.0       5.7
drain and partial out          14983      0        21.9        0.0       3.1
control registers and resets   258        0        103.3       0.0       96.8
output ports                   399        0        3.5         0.0       18.1
=============================  =========  =======  ==========  ========  =================

By unit
~~~~~~~

============  =========  =======  ==========  ========  =================
group         endpoints  failing  worst (ps)  TNS (ps)  worst before (ps)
============  =========  =======  ==========  ========  =================
qk_lane       12384      0        18.1        0.0       -37.7
pv_lane       28800      0        14.1        0.0       -26.3
score_reduce  1601       0        39.3        0.0       0.8
softmax_unit  1534       0        27.4        0.0       -34.6
kv_buffer     5190       0        19.7        0.0       5.7
q_buffer      2406       0        12.2        0.0       -36.0
tile_sched    5890       0        15.8        0.0       -41.0
partial_out   2183       0        21.9        0.0       3.1
axil_regs     253        0        212.5       0.0       137.7
tile top      6          0        103.3       0.0       96.8
output ports  399        0        3.5         0.0       18.1
============  =========  =======  ==========  ========  =================

By port interface
~~~~~~~~~~~~~~~~~

=============================================  =========  =======  ==========  ========  =================
group                                          endpoints  failing  worst (ps)  TNS (ps)  worst before (ps)
=============================================  =========  =======  ==========  ========  =================
query in (``q_``)                              437        0        12.2        0.0       -13.6
KV fill (``kv_``)                              1100       0        19.7        0.0       5.7
descriptors (``desc_``)                        999        0        3.5         0.0       16.3
fetch requests (``fetch_``)                    68         0        65.6        0.0       43.1
partials out (``part_``)                       499        0        15.8        0.0       3.1
control registers (``s_axi_``, ``ctl_rst_n``)  165        0        356.2       0.0       347.6
resets, phase and scan                         66         0        68.7        0.0       64.1
=============================================  =========  =======  ==========  ========  =================

Setup slack histogram, ps
~~~~~~~~~~~~~~~~~~~~~~~~~

============  =========
slack (ps)    endpoints
============  =========
below -50     0
-50 to -40    0
-40 to -30    0
-30 to -20    0
-20 to -10    0
-10 to 0      0
0 to 10       1
10 to 20      27
20 to 30      185
30 to 40      670
40 to 50      1023
50 to 100     5672
100 and over  53068
============  =========

With the chip's bus switching
-----------------------------

The same layout with the bus switching on every reserved M7 track, timed as
the coupling check's speedup case (late arrivals on the switching case's
parasitics, early arrivals on the speedup case's, ``make speed-grade-bus``).
The column "worst before" is the tile alone from the table above. 264
endpoints fail, the worst by 28.4 ps, and the case meets setup at 799 ps
(1,252 MHz) with every port budget scaled. The scheduler, the PV accumulate,
the query norm, the bias add and the V write data lose 20 to 45 ps each, and
the ports 13 to 33 ps.

By stage
~~~~~~~~

=============================  =========  =======  ==========  ========  =================
group                          endpoints  failing  worst (ps)  TNS (ps)  worst before (ps)
=============================  =========  =======  ==========  ========  =================
clock gate enables             292        1        -2.7        -2.7      19.4
0 to 3, K read                 384        0        40.1        0.0       58.7
+1, k register                 512        0        106.9       0.0       140.9
+2, significand product        896        0        7.9         0.0       25.6
+3, alignment                  2432       0        60.9        0.0       91.3
4 to 7, lane sum               2496       3        -5.4        -9.6      18.1
8 to 10, carry-save reduction  1197       1        -6.8        -6.8      39.3
11, carry-propagate add        88         0        28.9        0.0       41.1
12 to 13, FP32 conversion      226        0        81.5        0.0       90.0
14 to 15, bias add             448        2        -25.0       -25.0     27.9
16 to 17, multiply by log2(e)  279        0        41.0        0.0       57.9
18, ceiling and fraction       88         0        41.3        0.0       56.1
19, running max and table      321        4        -7.7        -17.4     27.4
20, interpolation and shift    44         0        38.1        0.0       44.8
21 to 22, broadcast            1710       0        98.0        0.0       103.2
V read and v register          2078       5        -24.4       -46.6     94.4
PV product                     2240       0        12.1        0.0       23.8
PV accumulate                  10240      162      -24.1       -1147.2   14.1
lane control                   3406       0        51.8        0.0       130.6
query load and norm            6502       32       -25.0       -195.4    12.2
bound test and scheduling      5889       45       -28.4       -708.8    15.8
fill                           3238       0        2.7         0.0       19.7
drain and partial out          14983      6        -18.1       -31.6     21.9
control registers and resets   258        0        99.5        0.0       103.3
output ports                   399        3        -15.1       -44.5     3.5
=============================  =========  =======  ==========  ========  =================

By unit
~~~~~~~

============  =========  =======  ==========  ========  =================
group         endpoints  failing  worst (ps)  TNS (ps)  worst before (ps)
============  =========  =======  ==========  ========  =================
qk_lane       12384      3        -5.4        -9.6      18.1
pv_lane       28800      162      -24.1       -1147.2   14.1
score_reduce  1601       1        -6.8        -6.8      39.3
softmax_unit  1534       6        -25.0       -42.4     27.4
kv_buffer     5190       6        -24.4       -49.3     19.7
q_buffer      2406       32       -25.0       -195.4    12.2
tile_sched    5890       45       -28.4       -708.8    15.8
partial_out   2183       6        -18.1       -31.6     21.9
axil_regs     253        0        188.5       0.0       212.5
tile top      6          0        99.5        0.0       103.3
output ports  399        3        -15.1       -44.5     3.5
============  =========  =======  ==========  ========  =================

By port interface
~~~~~~~~~~~~~~~~~

=============================================  =========  =======  ==========  ========  =================
group                                          endpoints  failing  worst (ps)  TNS (ps)  worst before (ps)
=============================================  =========  =======  ==========  ========  =================
query in (``q_``)                              296        32       -15.9       -185.5    12.2
KV fill (``kv_``)                              1098       2        -14.7       -17.4     19.7
descriptors (``desc_``)                        999        1        -14.7       -14.7     3.5
fetch requests (``fetch_``)                    68         0        40.6        0.0       65.6
partials out (``part_``)                       463        6        -18.1       -55.1     15.8
control registers (``s_axi_``, ``ctl_rst_n``)  164        0        349.6       0.0       356.2
resets, phase and scan                         66         0        55.8        0.0       68.7
=============================================  =========  =======  ==========  ========  =================

Worst path of each stage, ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  =====  =====  ====  ======  ===========  ============  =============  =====  =============================================  ======================================================
group                          slack  cell   wire  levels  length (um)  launch clock  capture clock  setup  startpoint                                     endpoint
=============================  =====  =====  ====  ======  ===========  ============  =============  =====  =============================================  ======================================================
clock gate enables             -2.7   81.2   21.4  2       164 (102)    729.9         125.0          39.2   kv_valid                                       u_kv_buffer.g_stage[1].u_gate.u_cell/ENA
0 to 3, K read                 40.1   190.2  17.1  4       104 (100)    729.9         271.8          38.4   kv_valid                                       u_kv_buffer.macro_enable[0][2][1]$_SDFF_PP0_/D
+1, k register                 106.9  490.1  49.0  6       198 (193)    327.3         277.1          58.6   u_kv_buffer.rank_select[0][3]$_SDFF_PP0_/QN    g_slice[31].u_qk.k_operand[0]$_DFF_P_/D
+2, significand product        7.9    655.1  6.1   16      54 (6)       338.1         276.2          37.3   g_slice[1].u_qk.stage_rank[2][0]$_DFF_P_/QN    g_slice[1].u_qk.product[5]$_DFF_P_/D
+3, alignment                  60.9   615.1  7.2   8       50 (5)       336.6         276.5          45.8   g_slice[8].u_qk.product[8]$_DFF_P_/QN          g_slice[8].u_qk.aligned[30]$_DFF_P_/D
4 to 7, lane sum               -5.4   673.4  7.5   20      45 (17)      342.4         276.8          35.2   g_slice[6].u_qk.stage_rank[4][0]$_DFF_P_/QN    g_slice[6].u_qk.lane_sum[38]$_DFF_P_/D
8 to 10, carry-save reduction  -6.8   638.2  14.7  10      68 (38)      326.1         277.5          65.7   g_slice[24].u_qk.lane_sum[35]$_DFF_P_/QN       u_reduce.group_carry[3][36]$_DFF_P_/D
11, carry-propagate add        28.9   655.3  3.2   17      32 (14)      325.2         276.6          31.5   u_reduce.total_sum[0]$_DFF_P_/QN               u_reduce.magnitude[41]$_DFF_P_/D
12 to 13, FP32 conversion      81.5   630.9  4.0   13      27 (19)      328.8         277.8          21.2   u_reduce.magnitude[41]$_DFF_P_/QN              u_reduce.u_convert.normal[26]$_DFF_P_/D
14 to 15, bias add             -25.0  647.5  34.2  13      187 (177)    328.5         277.9          47.5   u_reduce.score_distance[16]$_DFFE_PP_/QN       u_softmax.normal_fraction[21]$_DFF_P_/D
16 to 17, multiply by log2(e)  41.0   623.9  4.5   19      48 (27)      328.5         270.4          32.9   u_softmax.u_scale.partial_carry[7]$_DFF_P_/QN  u_softmax.x_significand[23]$_DFF_P_/D
18, ceiling and fraction       41.3   619.0  9.4   17      56 (45)      327.9         270.2          32.9   u_softmax.x_offset[0]$_DFF_P_/QN               u_softmax.ceiling[26]$_DFF_P_/D
19, running max and table      -7.7   671.1  11.8  13      68 (66)      321.2         268.6          40.8   u_softmax.below_ceiling[14]$_DFF_P_/QN         u_softmax.interpolation[0][5]$_DFF_P_/D
20, interpolation and shift    38.1   667.0  1.4   17      14 (13)      321.0         271.9          20.9   u_softmax.interpolation[0][2]$_DFF_P_/QN       u_softmax.probability[0]$_DFF_P_/D
21 to 22, broadcast            98.0   594.6  10.5  16      37 (12)      324.2         270.5          32.3   u_softmax.shift[0]$_DFFE_PP_/QN                u_softmax.row_sum[38]$_DFFE_PP_/D
V read and v register          -24.4  508.1  78.5  10      243 (237)    326.8         194.9          50.0   u_kv_buffer.write_slot$_SDFF_PP0_/QN           u_kv_buffer.g_rank[3].g_half[1].u_v.u_macro/wd_in[103]
PV product                     12.1   679.7  4.4   24      30 (15)      329.2         277.8          21.1   g_slice[5].u_pv.v_operand[5]$_DFF_P_/QN        g_slice[5].u_pv.product[19]$_DFF_P_/D
PV accumulate                  -24.1  693.8  10.9  17      51 (6)       320.9         279.1          42.7   g_slice[5].u_pv.accumulator[80]$_DFF_P_/QN     g_slice[5].u_pv.accumulator[58]$_DFF_P_/D
lane control                   51.8   522.4  96.1  13      318 (194)    324.3         273.5          33.9   rst_core$_DFF_P_/QN                            g_slice[22].u_pv.rank[1]$_SDFF_PP0_/D
query load and norm            -25.0  685.6  7.7   16      66 (62)      327.0         273.2          46.2   u_q_buffer.pair_sum[13][0]$_DFF_P_/QN          u_q_buffer.quad_sum[3][19]$_DFF_P_/D
bound test and scheduling      -28.4  658.3  53.1  20      237 (67)     324.1         278.7          39.2   u_sched.load_row[3]$_SDFFE_PP0P_/QN            u_sched.next_distance[22]$_DFFE_PP_/D
fill                           2.7    235.6  15.1  9       102 (96)     729.9         271.8          32.4   kv_valid                                       u_kv_buffer.target_count[1]$_SDFF_PP0_/D
drain and partial out          -18.1  357.1  13.6  8       91 (34)      632.4         274.1          33.0   part_ready                                     u_partial.part_data[37]$_DFFE_PP_/D
control registers and resets   99.5   194.6  0.5   5       10 (7)       709.9         278.6          18.1   ctl_phase                                      phase_registered$_DFF_P_/D
output ports                   -15.1  342.4  37.1  7       202 (127)    325.4         276.2          347.0  u_sched.q_read_request$_SDFF_PP0_/QN           q_ready
=============================  =====  =====  ====  ======  ===========  ============  =============  =====  =============================================  ======================================================

