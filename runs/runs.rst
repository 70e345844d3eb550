==========
Runs table
==========

Every figure is at the slow corner (1.08 V, 125 C) with 5% OCV derates and 0.21 ns setup
uncertainty, with scan flops and clock gates in the netlist. Placement runs have ideal clocks,
so their hold column is not meaningful yet. Where global routing has not been run, the overflow
column gives the placer's routability estimate (RC-weighted congestion) instead. Rows marked
sign-off are ``signoff run``'s own figures (hold at its worst corner); the others are the
flow's.

The RTL column names the commit, or the commits that a working tree lay between when the run
was made during the first session.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - partition
     - after 99b38c0, ripple adders
     - global placement
     - -6.37
     - -3,952
     - n/a
     - 1.187 est.
     - not run
     - 860,852
   * - 2
     - partition
     - after 99b38c0, Kogge-Stone adders
     - placement
     - -5.27
     - -3,186
     - -0.20
     - n/a
     - not run
     - 945,778 (57%)
   * - 3
     - partition
     - after 99b38c0, outline resized
     - placement
     - -3.27
     - -2,492
     - -0.30
     - 1.184 est.
     - not run
     - 925,694 (55%)
   * - 5b
     - partition
     - between f9dbfeb and 7ef7949
     - placement
     - -0.34
     - -18.1
     - -0.46
     - 1.147 est.
     - not run
     - 898,757 (53.8%)
   * - 9
     - partition
     - 057299e (second lowering of P, 39.84 um channel)
     - placement
     - -0.37
     - -11.6
     - -0.48
     - n/a
     - not run
     - 903,564 (54.1%)
   * - 11
     - partition
     - 7221e2b flow, every module mapped alone
     - placement
     - -0.95
     - -19.9
     - -0.46
     - n/a
     - not run
     - 926,351 (55%)
   * - 13
     - partition
     - 7221e2b flow, sequencer mapped alone
     - placement
     - -1.93
     - -110.4
     - -0.53
     - n/a
     - not run
     - 921,652 (55%)
   * - 14
     - partition
     - as 13, Booth multipliers
     - placement
     - -1.10
     - -118.5
     - -0.46
     - n/a
     - not run
     - 920,721 (55%)
   * - 16
     - partition
     - flat, Booth multipliers
     - placement
     - -0.71
     - -38.9
     - -0.59
     - n/a
     - not run
     - 908,287 (54%)
   * - 18
     - partition
     - 3fe9a59
     - placement
     - -0.40
     - -47.6
     - -0.58
     - n/a
     - not run
     - 904,304 (54%)
   * - 18
     - partition
     - 3fe9a59
     - clock tree
     - -0.51
     - -49.8
     - 0.03
     - n/a
     - not run
     - 958,513 (57%)
   * - 18
     - partition
     - 3fe9a59
     - global route, stopped in antenna repair
     - -2.05
     - -421.3
     - -0.16
     - 62
     - not run
     - 958,513 (57%)
   * - 19
     - partition
     - 15378ae (pipelined partition, test-control trees)
     - placement
     - -0.23
     - -5.6
     - -0.52
     - n/a
     - not run
     - 907,231 (54%)
   * - 21
     - partition
     - 15378ae
     - clock tree
     - -0.54
     - -24.6
     - 0.05
     - n/a
     - not run
     - n/a
   * - 21
     - partition
     - 15378ae
     - global route, stopped after 20 rounds
     - n/a
     - n/a
     - n/a
     - 2,085
     - not run
     - n/a
   * - 23
     - partition
     - 15378ae, 180 um basis channel with a soft blockage
     - placement
     - -0.78
     - -9.2
     - -0.50
     - n/a
     - not run
     - n/a
   * - 23
     - partition
     - as above
     - clock tree
     - -0.92
     - -20.5
     - 0.05
     - n/a
     - not run
     - n/a
   * - 23
     - partition
     - as above
     - global route (estimate)
     - -2.00
     - -418.1
     - -0.39
     - 0
     - not run
     - n/a
   * - 23
     - partition
     - as above, c139123 route stage
     - detailed route
     - see record
     - see record
     - see record
     - 0
     - 0 (router), deck not run
     - n/a
   * - 24
     - partition
     - 15378ae (flow 6427bdb)
     - clock tree
     - -0.53
     - -4.5
     - 0.05
     - n/a
     - not run
     - n/a
   * - 24
     - partition
     - as above
     - detailed route and first ECO round
     - -1.26
     - -22.2
     - -0.05
     - 0
     - sign-off: minimum-area markers (patches lost), fixed in 5197342
     - n/a
   * - 24
     - partition
     - as above
     - sign-off (whole)
     - -1.55
     - see record
     - -0.033
     - 0
     - fails, see record
     - n/a
   * - 28
     - partition
     - as run 24, ECO stage of 5197342
     - first ECO round on run 24's route
     - -1.26
     - -21.8
     - -0.05
     - 0
     - routing and antenna checks pass
     - n/a
   * - 30
     - partition
     - 44a7d2c
     - placement
     - -0.67
     - -41.1
     - -0.44
     - n/a
     - not run
     - 921,474
   * - 30
     - partition
     - 44a7d2c
     - clock tree
     - -0.57
     - -33.6
     - 0.05
     - n/a
     - not run
     - 976,374
   * - 30
     - partition
     - 44a7d2c
     - global route (estimate)
     - -2.16
     - -309.7
     - -0.13
     - 0
     - not run
     - n/a
   * - 30
     - partition
     - 44a7d2c
     - first ECO round
     - -0.95
     - -38.8
     - -0.13
     - 0
     - router 0, antenna 0
     - n/a
   * - 30
     - partition
     - 44a7d2c
     - second ECO round (not used)
     - -1.20
     - -60.6
     - -0.02
     - 0
     - router 0
     - n/a
   * - 30
     - partition
     - 44a7d2c
     - sign-off on the first ECO round (whole)
     - -1.41
     - see record
     - -0.093
     - 0
     - 0 (deck)
     - n/a
   * - 7
     - top
     - after 99b38c0, views of run 3
     - placement
     - -1.70
     - -107.5
     - -0.52
     - 1.177 est.
     - not run
     - 7,319,738 die
   * - 8
     - top
     - top netlist as run 7, views of run 5b
     - placement
     - -1.90
     - -82.0
     - -0.53
     - 1.176 est.
     - not run
     - 7,317,433 die
   * - 10
     - top
     - fbc3986, views of run 9
     - placement
     - -1.47
     - -86.1
     - -0.55
     - n/a
     - not run
     - 7,319,852 die
   * - 12
     - top
     - 7221e2b flow, every module mapped alone, views of run 9
     - placement
     - -0.80
     - -23.8
     - -0.52
     - n/a
     - not run
     - 7,322,045 die
   * - 15
     - top
     - as 12, Booth multipliers
     - placement
     - -0.50
     - -49.3
     - -0.42
     - n/a
     - not run
     - 7,301,844 die
   * - 17
     - top
     - 7221e2b, views of run 9
     - placement
     - -0.27
     - -1.3
     - -0.52
     - n/a
     - not run
     - 7,295,261 die
   * - 20
     - top
     - 3fe9a59, clock-tree views of an earlier partition run
     - placement
     - -0.86
     - -3.2
     - -0.51
     - n/a
     - not run
     - 7,294,464 die
   * - 20
     - top
     - 3fe9a59
     - clock tree
     - -0.73
     - -10.4
     - 0.03
     - n/a
     - not run
     - 7,337,675 die
   * - 20
     - top
     - 3fe9a59
     - global route, stopped in congestion rounds
     - n/a
     - n/a
     - n/a
     - not reached
     - not run
     - 7,337,675 die
   * - 22
     - top
     - 15378ae, views of run 19
     - placement
     - -0.27
     - -1.4
     - -0.52
     - n/a
     - not run
     - 7,299,129 die
   * - 27
     - top
     - 8c44d9d, views of run 24
     - clock tree
     - -0.71
     - -12.0
     - -0.11
     - n/a
     - not run
     - n/a
   * - 27
     - top
     - as above
     - global route (estimate)
     - -12.71
     - -805.6
     - -1.93
     - 4,207
     - not run
     - n/a
   * - 31
     - top
     - 8c44d9d, 44a7d2c flow, views of run 24
     - placement
     - -0.03
     - -0.06
     - -0.48
     - n/a
     - not run
     - n/a
   * - 31
     - top
     - as above
     - clock tree
     - -0.01
     - -0.02
     - 0.05
     - n/a
     - not run
     - n/a
   * - 31
     - top
     - as above
     - global route (estimate)
     - -0.93
     - -144.1
     - -0.07
     - 6,185
     - detailed route stops at pin access (DRT-0073)
     - n/a
   * - 32
     - top
     - as 31, memories side by side mid-spine
     - global route (estimate)
     - -6.19
     - -530.4
     - n/a
     - not printed
     - not run
     - n/a
   * - 33
     - top
     - as 31, density 0.50
     - global route (estimate)
     - -0.96
     - -155.2
     - n/a
     - 6,096
     - not run
     - n/a
   * - 34
     - partition
     - 0fe0cb8
     - placement
     - -0.67
     - -41.1
     - -0.44
     - n/a
     - not run
     - n/a
   * - 34
     - partition
     - 0fe0cb8
     - clock tree (stopped in the first ECO round)
     - -0.57
     - -33.6
     - 0.05
     - n/a
     - not run
     - 976,374
   * - 35
     - partition
     - a210ee5
     - placement
     - -0.29
     - -2.22
     - -0.58
     - n/a
     - not run
     - 916,480
   * - 35
     - partition
     - a210ee5
     - clock tree
     - -0.46
     - -2.79
     - 0.05
     - n/a
     - not run
     - 969,878
   * - 35
     - partition
     - a210ee5
     - global route (estimate, before its repair)
     - -2.02
     - -217.5
     - -0.23
     - 0
     - not run
     - n/a
   * - 35
     - partition
     - a210ee5
     - global route (estimate, after its repair)
     - -1.35
     - -52.4
     - 0.04
     - 0
     - not run
     - n/a
   * - 35
     - partition
     - a210ee5
     - first ECO round, final
     - -1.33
     - -24.0
     - -0.09
     - 0
     - router 0, antenna 0
     - 989,617
   * - 36
     - partition
     - a210ee5, channel open
     - clock tree
     - -0.30
     - -1.65
     - 0.05
     - n/a
     - not run
     - 974,278
   * - 36
     - partition
     - a210ee5, channel open
     - global route (estimate, after its repair; stopped)
     - -1.87
     - -86.6
     - 0.05
     - 0
     - not run
     - n/a
   * - 35
     - top
     - 0fe0cb8 (views of run 34's tree, abstract as written)
     - clock tree; detailed route stopped at pin access (DRT-0073)
     - -0.01
     - -0.03
     - 0.05
     - 7,171
     - not run
     - n/a
   * - 36
     - top
     - 0fe0cb8 (abstract clipped)
     - clock tree
     - -0.11
     - -0.38
     - 0.05
     - n/a
     - not run
     - 7,376,287
   * - 36
     - top
     - 0fe0cb8 (abstract clipped)
     - global route (estimate); detailed route stopped after 9 iterations
     - -0.91
     - -139.2
     - -0.28
     - 5,664
     - router 1,978
     - n/a
   * - 37
     - top
     - 0fe0cb8, 40-row memory channel
     - global route (estimate; stopped)
     - -1.26
     - -165.5
     - -0.65
     - 6,617
     - not run
     - 7,369,037
   * - 38
     - top
     - 0fe0cb8 (abstract clipped)
     - detailed route, 12 iterations (stopped in the eleventh)
     - -0.91
     - -139.2
     - -0.22
     - 5,879
     - router 1,950
     - n/a
   * - 39
     - top
     - 0fe0cb8 (abstract clipped)
     - detailed route, 4 iterations; final
     - -0.36
     - -2.90
     - -0.13
     - 5,879
     - router 2,774, antenna 94 nets
     - 7,384,147
   * - 40
     - partition
     - a210ee5 (flow 68de8dd)
     - placement
     - -0.11
     - -4.40
     - n/a
     - n/a
     - n/a
     - 921,247
   * - 40
     - partition
     - a210ee5 (flow 68de8dd)
     - clock tree
     - -0.46
     - -19.98
     - +0.05
     - n/a
     - n/a
     - 979,164
   * - 40
     - partition
     - a210ee5 (flow 68de8dd)
     - global route (estimate, before its repair)
     - -0.98
     - -414.51
     - -0.12
     - 0
     - n/a
     - n/a
   * - 40
     - partition
     - a210ee5 (flow 68de8dd)
     - global route (estimate, after its repair)
     - -0.83
     - -122.17
     - +0.03
     - 0
     - n/a
     - n/a
   * - 40
     - partition
     - a210ee5 (flow 68de8dd)
     - detailed route; first ECO round
     - -0.50
     - -16.40
     - -0.02
     - 0
     - router 0
     - n/a
   * - 40
     - partition
     - a210ee5 (flow 68de8dd)
     - sign-off of the first ECO round
     - -0.585
     - -18.88
     - -0.010
     - 0
     - DRC, LVS, antenna pass
     - 993,081 (53.07%)
   * - 41
     - partition
     - a210ee5 (flow d4c5ae5)
     - second ECO round of run 40; final
     - -0.49
     - -12.71
     - +0.03
     - 0
     - router 0
     - 993,496
   * - 41
     - partition
     - a210ee5 (flow d4c5ae5)
     - sign-off
     - -0.579
     - -13.89
     - met
     - 0
     - DRC, LVS, antenna pass
     - (53.1%)
   * - 40
     - top
     - a210ee5 (flow 68de8dd), memories stacked, Metal4 closed
     - clock tree; global route (stopped)
     - -0.02
     - -0.02
     - +0.05
     - 12,147
     - n/a
     - 7,375,987
   * - 41
     - top
     - a210ee5 (flow e9895b5), memories in a row
     - clock tree
     - -0.14
     - -0.60
     - +0.05
     - n/a
     - n/a
     - 7,384,217
   * - 41
     - top
     - a210ee5 (flow e9895b5), memories in a row
     - global route (estimate); detailed route stopped in its first iteration
     - -5.81
     - -536.26
     - -0.88
     - 36
     - 58,799 after iteration 0
     - n/a
   * - 42
     - top
     - 9cd46bb (flow a119ad2), partition run 40's views
     - clock tree
     - -0.11
     - -0.29
     - +0.05
     - n/a
     - n/a
     - 8,180,716
   * - 42
     - top
     - 9cd46bb (flow a119ad2), partition run 40's views
     - global route (estimate, before and after its repair)
     - -8.37, then -3.61
     - -549.43, then -144.71
     - -0.89, then -0.88
     - 44
     - n/a
     - n/a
   * - 42
     - top
     - 9cd46bb (flow a119ad2), partition run 40's views
     - detailed route, clean after 9 iterations; final with run 41's partition
     - -4.16
     - -129.45
     - -0.98
     - 44
     - router 0, antenna 97 nets
     - 8,210,323
   * - 43
     - partition
     - 9cd46bb (flow d38d9fe, ECO rounds b146393)
     - placement
     - -0.52
     - -4.68
     - n/a
     - n/a
     - n/a
     - 919,543
   * - 43
     - partition
     - 9cd46bb (flow d38d9fe, ECO rounds b146393)
     - clock tree (memories clocked with their read registers)
     - -0.79
     - -3.99
     - +0.05
     - n/a
     - n/a
     - 980,035
   * - 43
     - partition
     - 9cd46bb (flow d38d9fe, ECO rounds b146393)
     - global route (estimate, before and after its repair)
     - -1.28, then -1.17
     - -327.24, then -54.74
     - -0.35, then +0.04
     - 0
     - n/a
     - n/a
   * - 43
     - partition
     - 9cd46bb (flow d38d9fe, ECO rounds b146393)
     - detailed route, then ECO rounds 1 and 2 (clock leaves balanced on the extracted routes: 16 raised, 4 delayed)
     - -0.88, -0.78, -0.85
     - -4.68, -5.81, -5.82
     - -0.01, +0.03, +0.06
     - 0
     - router 0
     - 997,619
   * - 43
     - top
     - 9cd46bb (flow 281da23 trial), partition run 41's views
     - placement, memories stacked west of the centre (x 880 um), the CMAC, inverse square root and memory registers in a placement region round the stack (the placer diverged in the region)
     - -1.32
     - -81.88
     - n/a
     - n/a
     - n/a
     - n/a
   * - 44
     - top
     - 9cd46bb (flow 281da23 trial), partition run 41's views
     - global route, stack west of the centre (x 880 um), no region
     - -2.36, then -1.95
     - -265.25, then -121.88
     - -0.39
     - 2,858
     - n/a
     - 8,208,841
   * - 45
     - top
     - 9cd46bb (flow 281da23 trial), partition run 41's views
     - global placement, region of the whole Gram-Schmidt unit (diverged)
     - -6.96
     - -1,379.88
     - n/a
     - n/a
     - n/a
     - n/a
   * - 46
     - top
     - 9cd46bb (flow 281da23 trial), partition run 41's views
     - global placement, region of the CMAC east of the stack (diverged)
     - -10.03
     - -2,174.90
     - n/a
     - n/a
     - n/a
     - n/a
   * - 47
     - top
     - 9cd46bb (flow 281da23), partition run 41's views
     - placement, stack at the spine's west end (x 216 um)
     - -0.88
     - -27.10
     - n/a
     - n/a
     - n/a
     - 8,144,612
   * - 47
     - top
     - 9cd46bb (flow 281da23), partition run 41's views
     - clock tree
     - -0.58
     - -46.56
     - +0.05
     - n/a
     - n/a
     - 8,194,887
   * - 47
     - top
     - 9cd46bb (flow 281da23), partition run 41's views
     - global route (estimate, before and after its repair)
     - -1.41, then -0.61
     - -131.29, then -51.67
     - -0.37
     - 103
     - n/a
     - n/a
   * - 48
     - top
     - 9cd46bb (flow 281da23 trial), partition run 41's views
     - global route, memories side by side as in run 42
     - -5.15
     - -531.01
     - -1.21
     - 60
     - n/a
     - 8,232,862
   * - 47
     - top
     - 9cd46bb (floorplan 281da23, ECO round ed90b2b), partition run 43's views
     - detailed route, clean after 10 iterations (read with run 43's views)
     - -0.79
     - -76.59
     - -0.59
     - 103
     - router 0, antenna 72 nets
     - n/a
   * - 47
     - top
     - 9cd46bb (floorplan 281da23, ECO round ed90b2b), partition run 43's views
     - ECO round (1,182 hold buffers, 40 leaves raised, 58 delayed) and final
     - -0.48
     - -33.29
     - -0.10
     - n/a
     - router 0, antenna 1 net
     - 8,230,416
   * - 43
     - partition, sign-off
     - 9cd46bb (flow 1dd0214)
     - ``signoff run``, third ECO round
     - -0.837
     - -3.03
     - +0.033
     - n/a
     - 0 (kit deck)
     - 742,991
   * - 47
     - top, sign-off
     - 9cd46bb (floorplan 281da23, ECO round ed90b2b), partitions of run 43
     - ``signoff run``
     - -0.485
     - -30.5
     - -0.062
     - n/a
     - 12 (TM1.b)
     - 644,810
   * - 49
     - top, sign-off
     - 9cd46bb (flow b72bf6e, make from synthesis), partitions of run 43
     - ``signoff run``
     - -0.083
     - -0.22
     - met
     - 194 (global route)
     - 12 (TM1.b)
     - n/a
   * - 50
     - partition
     - 9cd46bb (flow 041b673, make from synthesis; MAC arithmetic as mapping units)
     - third ECO round, final
     - -0.33
     - -1.18
     - +0.05
     - n/a
     - 0
     - 738,830
   * - 50
     - partition, sign-off
     - 9cd46bb (flow 041b673; views of ec66ffc)
     - ``signoff run``
     - -0.274
     - -1.02
     - +0.018
     - n/a
     - 0
     - 738,830
   * - 50
     - top, sign-off
     - 9cd46bb (flow 041b673, make from synthesis; TopMetal1 keep-out), partitions of run 43
     - ``signoff run`` (probe; run 43's views had no wires)
     - -0.194
     - -0.77
     - +0.012
     - n/a
     - 0
     - 633,420
   * - 51
     - top
     - 9cd46bb (flow ec66ffc, make from synthesis), views of partition run 50
     - ECO round, final
     - -0.23
     - -2.64
     - -0.25
     - n/a
     - 0
     - n/a
   * - 51
     - top, sign-off
     - 9cd46bb (flow ec66ffc), partitions of run 50
     - ``signoff run``
     - -0.316
     - -5.12
     - -0.197
     - n/a
     - 0
     - 641,800
   * - 52
     - top
     - run 51's database, a second ECO round by script
     - second ECO round (not kept)
     - -0.56
     - -8.26
     - -0.07
     - n/a
     - n/a
     - n/a
   * - 53
     - partition
     - 9cd46bb (flow 131d4cf, make from synthesis; rebuffer chains removed at global route)
     - third ECO round, final
     - -0.16
     - -0.51
     - +0.05
     - n/a
     - 0
     - 738,905
   * - 53
     - partition, sign-off
     - 9cd46bb (flow 131d4cf; also step ``snp_partition-signoff`` of the release run)
     - ``signoff run``
     - -0.197
     - -0.57
     - +0.015
     - n/a
     - 0
     - 738,905
   * - 53
     - top
     - 131d4cf (core configuration applies on ``drained``), partitions of run 50
     - second ECO round, final (probe, not signed off)
     - -0.05
     - -0.23
     - +0.05
     - n/a
     - n/a
     - n/a
   * - 54
     - top, sign-off
     - 131d4cf (flow a73a001, ``make signoff`` from ce9c5e4), partitions of run 53
     - ``signoff run`` (release 1.0)
     - +0.045
     - 0
     - +0.061
     - n/a
     - 0
     - 642,945
   * - 55
     - top
     - as run 54, the inverse square root's normalize mapped as a unit (scratch Makefile)
     - global route (stopped)
     - -1.93
     - -164
     - -0.40
     - n/a
     - n/a
     - n/a
   * - 56
     - partition
     - 237258b (P shift amount and zero flag in four copies)
     - third ECO round, final
     - +0.06
     - 0
     - +0.04
     - n/a
     - 0
     - 734,932
   * - 56
     - partition, sign-off
     - 237258b (also step ``snp_partition-signoff`` of ``make signoff`` run 58)
     - ``signoff run``
     - +0.035
     - 0
     - +0.043
     - n/a
     - 0
     - 734,932
   * - 56
     - top
     - 94b86bd, partitions of run 53
     - first ECO round (stopped, a probe of the memory-driver sizing)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 57
     - top
     - 237258b, partitions of run 56
     - global route (crashed, segmentation fault)
     - -0.82
     - n/a
     - -0.29
     - n/a
     - n/a
     - n/a
   * - 58
     - top
     - f25acce (leading zeros by a tree), partitions of run 56
     - second ECO round, final
     - +0.21
     - 0
     - +0.05
     - n/a
     - n/a
     - n/a
   * - 58
     - top, sign-off
     - f25acce (``make signoff`` run 58 from 9a349c0), partitions of run 56
     - ``signoff run`` (antenna fails on ``tms``)
     - +0.152
     - 0
     - +0.071
     - n/a
     - 0
     - 632,955
   * - 59
     - top
     - f25acce, run 58's database, antenna stage of 994263b
     - antenna stage, final
     - +0.22
     - 0
     - +0.00
     - n/a
     - n/a
     - n/a
   * - 59
     - top, sign-off
     - as run 59 (checkout of 9a349c0), partitions of run 56
     - ``signoff run`` (SIGNOFF PASS)
     - +0.162
     - 0
     - +0.040
     - n/a
     - 0
     - 632,982
   * - 60
     - partition, sign-off
     - run 56 (``make signoff`` run 60 from a clean worktree of 7ea7106)
     - ``signoff run`` (SIGNOFF PASS)
     - +0.035
     - 0
     - +0.043
     - n/a
     - 0
     - 734,930
   * - 60
     - top, sign-off
     - run 59 (``make signoff`` run 60 from a clean worktree of 7ea7106), partitions of run 56
     - ``signoff run`` (SIGNOFF PASS); flat timing and clock report fail
     - +0.162
     - 0
     - +0.040
     - n/a
     - 0
     - 632,982
   * - 60
     - partition
     - 237258b, flow of 2818fe3 and 3d24297 (clock leaves judged by their registers)
     - third ECO round, final
     - +0.14
     - 0
     - +0.01
     - n/a
     - n/a
     - n/a
   * - 61
     - partition, sign-off
     - run 60 (checkout of 3d24297)
     - ``signoff run`` (SIGNOFF PASS)
     - +0.062
     - 0
     - +0.010
     - n/a
     - 0
     - 735,320
   * - 60
     - top
     - f25acce, flow of 2818fe3 (trunk buffers at the partition pins, region trees, balance to the partitions), partitions of run 56
     - first ECO round (stopped: a flow file was edited under it)
     - +0.18
     - 0
     - -0.01
     - n/a
     - n/a
     - n/a
   * - 61
     - top
     - f25acce, flow of 3d24297 (west branch east of the working memories, region feed), partitions of run 60
     - antenna stage, final (clock report on the second ECO round, stand-in sign-off files)
     - +0.13
     - 0
     - +0.06
     - n/a
     - n/a
     - n/a
   * - 62
     - partition
     - 237258b, flow of 69f5e72 (basis channel region tree, corner extraction, no buffering in the repair at global route)
     - third ECO round, final and views (setup by the flow at maximum capacitance)
     - -0.06
     - -0.09
     - +0.06
     - n/a
     - n/a
     - n/a
   * - 63
     - partition, sign-off
     - run 62 (checkout of 28dff9e)
     - ``signoff run`` (every check but ``record``, which holds it to run 56's setup)
     - +0.226
     - 0
     - +0.023
     - n/a
     - 0
     - 733,921
   * - 63
     - top
     - f25acce, flow of 61bd9e8 to f401390 (clock groups in both ECO rounds, repair at global route outside the router's window, sizing stage), partitions of run 62
     - antenna stage, final (first attempt stopped in the route stage with GRT-0232, a third ECO round with RSZ-0074)
     - -0.20
     - -0.32
     - +0.06
     - 38 (global route)
     - 0
     - n/a
   * - 64
     - partition, sign-off
     - run 62 (``make signoff``, clean worktree of b767cf2)
     - ``signoff run`` (SIGNOFF PASS)
     - +0.226
     - 0
     - +0.023
     - n/a
     - 0
     - 733,921
   * - 64
     - top, sign-off
     - run 63 (``make signoff``, clean worktree of b767cf2)
     - ``signoff run`` (SIGNOFF PASS)
     - +0.019
     - 0
     - +0.082
     - n/a
     - 0
     - 639,200
   * - 65
     - top
     - f25acce, flow of a59e72e with ``clk_trunk_west`` 20 um further east (not committed), partitions of run 62
     - route stage (experiment on the trunk's pin access)
     - -0.40
     - -4.71
     - -0.30
     - 36 (global route)
     - 0
     - n/a
   * - 66
     - top
     - f25acce, flow of 2e4e2a8 (trunk keep-outs, region feed on ``sg13g2_buf_16`` loads, buffer moves in the sizing stage), partitions of run 62
     - sizing stage (stopped there: the top's useful-skew stage came next)
     - -0.06
     - -0.11
     - +0.06
     - 88 (global route)
     - 0
     - n/a
   * - 66
     - partition
     - 237258b, run 62's databases to the third ECO round, flow of 4c6dfa8 and a846728 (useful-skew stage; both gave byte-identical databases)
     - useful-skew stage (14 registers), final and views
     - +0.001
     - 0
     - +0.052
     - n/a
     - 0
     - n/a
   * - 66
     - partition, sign-off
     - run 66 (checkout of 4c6dfa8, ``build/signoff66p``)
     - ``signoff run`` (SIGNOFF PASS)
     - +0.144
     - 0
     - +0.019
     - n/a
     - 0
     - 734,080
   * - 67
     - top
     - f25acce, flow of 4c6dfa8 to 1ea1f5e (keep-outs, region feed loads, buffer moves; the top's skew stage tried and dropped), partitions of run 66
     - antenna stage, final (the useful-skew stage crashed in ``dbInst::destroy``; the antenna stage then read the sizing stage)
     - +0.10
     - 0
     - +0.03
     - 128 (global route)
     - 0
     - n/a
   * - 68
     - partition, sign-off
     - run 66 (``make signoff``, clean worktree of aa18cc8)
     - ``signoff run`` (SIGNOFF PASS)
     - +0.144
     - 0
     - +0.019
     - n/a
     - 0
     - 734,080
   * - 68
     - top, sign-off
     - run 67 (``make signoff``, clean worktree of aa18cc8)
     - ``signoff run`` (SIGNOFF PASS)
     - +0.243
     - 0
     - +0.068
     - n/a
     - 0
     - 635,820
   * - 69
     - partition, sign-off
     - run 66 (``make signoff``, clean worktree of 323520f)
     - ``signoff run`` (SIGNOFF PASS)
     - +0.144
     - 0
     - +0.019
     - n/a
     - 0
     - 734,080
   * - 69
     - top, sign-off
     - run 67 (``make signoff``, clean worktree of 323520f)
     - ``signoff run`` (SIGNOFF PASS)
     - +0.243
     - 0
     - +0.068
     - n/a
     - 0
     - 635,820
   * - 70
     - partition, sign-off
     - rebuilt from an empty folder, equal to run 66 (``make signoff``, clean worktree of 0d30842, 4 h 13 min)
     - ``signoff run`` (SIGNOFF PASS)
     - +0.144
     - 0
     - +0.019
     - n/a
     - 0
     - 734,080
   * - 70
     - top, sign-off
     - rebuilt from an empty folder, equal to run 67 (``make signoff``, clean worktree of 0d30842, 4 h 13 min)
     - ``signoff run`` (SIGNOFF PASS)
     - +0.243
     - 0
     - +0.068
     - n/a
     - 0
     - 635,820
   * - 71
     - partition, sign-off
     - run 66 (``make signoff``, release run, clean worktree of e829d13)
     - ``signoff run`` (SIGNOFF PASS); release bars ``--release`` (SIGNOFF PASS)
     - +0.144
     - 0
     - +0.019
     - n/a
     - 0
     - 734,080
   * - 71
     - top, sign-off
     - run 67 (``make signoff``, release run, clean worktree of e829d13)
     - ``signoff run`` (SIGNOFF PASS); release bars ``--release`` (SIGNOFF PASS)
     - +0.243
     - 0
     - +0.068
     - n/a
     - 0
     - 635,820
   * - 80
     - partition
     - release 1.1's (a8bd275, flow of aa18cc8), rebuilt in an empty build folder
     - GDS and views; -0.06 ns after the third ECO round, +0.00 ns final by the flow's count
     - +0.00
     - 0
     - +0.05
     - n/a
     - 0
     - 734,080
   * - 81
     - top
     - BIST entry and TAP status fixes (3815f6e), built inside make signoff run 81
     - GDS; -0.42 ns after the route stage (overflow 114), -0.27 ns from the second ECO round on
     - -0.27
     - -0.30
     - +0.06
     - 114
     - 0
     - 631,604
   * - 81
     - partition, sign-off
     - run 80 (``make signoff``, clean worktree of 3815f6e)
     - ``signoff run`` (SIGNOFF PASS)
     - +0.144
     - 0
     - +0.019
     - n/a
     - 0
     - 734,080
   * - 81
     - top, sign-off
     - run 81 (``make signoff``, clean worktree of 3815f6e)
     - ``signoff run``, setup missed at one endpoint (pending)
     - -0.057
     - -0.057
     - +0.072
     - n/a
     - 0
     - 631,604
   * - 82
     - top
     - as run 81, register moves in the sizing stage (b1aec5b); run 81's stages through the second ECO round
     - GDS; +0.03 ns after the sizing stage, +0.00 ns final
     - +0.00
     - 0
     - +0.06
     - 114
     - 0
     - 631,576
   * - 82
     - top, sign-off
     - run 82 (worktree of 07b482d, step ``luxor_snp-signoff`` alone)
     - ``signoff run``: every check passes; slack fails on run 81's two pending rows, which nothing failed under
     - +0.222
     - 0
     - +0.075
     - n/a
     - 0
     - 631,576
   * - 83
     - top
     - move margin 0.1 ns (66271eb); run 81's stages through the second ECO round
     - GDS; +0.05 ns after the sizing stage, +0.07 ns final; its sign-off was stopped once run 84 was under way
     - +0.07
     - 0
     - +0.06
     - 114
     - 0
     - 631,604
   * - 84
     - top
     - trunk taper stage (9032f43); run 83's stages through the antenna stage
     - GDS; +0.07 ns final
     - +0.07
     - 0
     - +0.06
     - 114
     - 0
     - 631,604
   * - 84
     - top, sign-off
     - run 84 (worktree of 9032f43, steps ``luxor_snp-abstract`` and ``luxor_snp-signoff``, then ``make signoff-checks``)
     - ``signoff run`` (SIGNOFF PASS); all 13 own-script steps pass
     - +0.247
     - 0
     - +0.077
     - n/a
     - 0
     - 631,604
   * - 85
     - partition
     - 3df4991 (the partition's RTL is release 1.1's), built inside make signoff run 85 (clean clone, empty build folder)
     - GDS and views; final database byte for byte run 80's, +0.00 ns final by the flow's count
     - +0.00
     - 0
     - +0.05
     - n/a
     - 0
     - 734,080
   * - 85
     - top
     - 3df4991, built inside make signoff run 85 (clean clone, empty build folder)
     - GDS; final database byte for byte run 84's, +0.07 ns final by the flow's count
     - +0.07
     - 0
     - +0.06
     - 114
     - 0
     - 631,604
   * - 85
     - partition, sign-off
     - run 85 (``make signoff``, clean clone of 3df4991)
     - ``signoff run`` (SIGNOFF PASS)
     - +0.144
     - 0
     - +0.019
     - n/a
     - 0
     - 734,080
   * - 85
     - top, sign-off
     - run 85 (``make signoff``, clean clone of 3df4991)
     - ``signoff run`` (SIGNOFF PASS); all 13 own-script steps pass
     - +0.247
     - 0
     - +0.077
     - n/a
     - 0
     - 631,604
   * - 86
     - partition
     - 7d2435f, whose flow and RTL are those of run 85's commit 3df4991, ``make snp_partition-gds snp_partition-views`` in a clean clone with an empty build folder (from 6120c3c on, the partition's route and antenna stages list one more input and the antenna stage one more setting, but do the same)
     - GDS and views; +0.00 ns final by the flow's count, as run 85
     - +0.00
     - 0
     - +0.05
     - n/a
     - 0
     - 734,080
   * - 86
     - partition, sign-off
     - run 86 (step ``snp_partition-signoff`` in the clone of 7d2435f, 4 threads)
     - ``signoff run`` (SIGNOFF PASS, 30 checks); the same 14 figures as run 85 (``signoff.csv`` unchanged)
     - +0.144
     - 0
     - +0.019
     - n/a
     - 0
     - 734,080
   * - 86
     - top
     - 753feeb (memory diodes in the antenna stage from 6120c3c), ``make BUILD=build/t86 BLOCKS=build/p86 luxor_snp-gds`` in a clean clone, to the route stage; then the same target in a clone of 8c316e9 (same flow), from the first ECO round on
     - GDS; 556 diodes at the top's memory inputs, +0.05 ns final by the flow's count
     - +0.05
     - 0
     - +0.06
     - 114
     - 0
     - 634,565
   * - 86
     - top, sign-off
     - run 86 (step ``luxor_snp-signoff`` in the clone of 8c316e9, 10 threads, then the 14 own-script steps)
     - ``signoff run`` (SIGNOFF PASS, 32 checks); all 14 own-script steps pass, the GDS antenna check with two gates at 203 (up to 220 stands)
     - +0.265
     - 0
     - +0.078
     - n/a
     - 0
     - 634,565

Records: first synthesis (``first_synthesis.rst``), partition placement
(``partition_placement.rst``), top placement (``top_placement.rst``), synthesis mapping
(``synthesis_mapping.rst``, runs 11 to 17), clock tree and routing (``clock_and_route.rst``,
runs 18 to 69), the bench (``bench.rst``), the memory BIST fault tests
(``bist_faults.rst``), the hand-off views (``handoff.rst``, runs 41 to 71), release 1.0
(``release_1.0.rst``), release 1.1 (``release_1.1.rst``, run 71), the causes of three margins of run 68
(``margins.rst``) the BIST entry and TAP status fixes (``bist_entry.rst``, runs 80 to 84), make signoff run 85
from an empty build folder (``make_signoff_run85.rst``) and the antenna diodes at the memory inputs
(``memory_antennas.rst``, run 86).
