Runs
====

Setup slack is taken at the slow corner (ss_100C_1v60) with the SDC's derates and uncertainty, and hold at the fast corner. Runs that stopped at global route use ideal clocks and the area after placement. The routed run uses propagated clocks and the extraction of the routed layout, and its area is that of the final layout. Area excludes taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Outline
     - Stage reached
     - WNS clk_pix / clk_map (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow (tracks)
     - DRC count
     - Area (um2)
   * - :doc:`first_netlist_global_route`
     - 1
     - A
     - global route
     - +1.492 / +2.827
     - 0
     - not reported
     - 14,766
     - not run
     - not reported
   * - :doc:`first_netlist_global_route`
     - 2
     - B
     - global route
     - +0.144 / +3.066
     - 0
     - not reported
     - 9,068
     - not run
     - not reported
   * - :doc:`column_density_cap`, column and gap limits
     - 2
     - A
     - global route
     - +1.000 / +3.121
     - 0
     - not reported
     - 5,409
     - not run
     - not reported
   * - :doc:`column_density_cap`, adopted
     - 3
     - A
     - global route
     - +1.005 / +1.898
     - 0
     - +0.054
     - 98
     - not run
     - 723,765
   * - :doc:`column_density_cap`, adopted
     - 3
     - B
     - global route
     - +0.317 / +2.156
     - 0
     - +0.125
     - 2,656
     - not run
     - 735,945
   * - :doc:`clock_tree_route_eco`
     - 3
     - A
     - routed, GDS
     - +0.212 / +1.543
     - 0 (one max-delay path at -2.67)
     - +0.033
     - 187
     - 0
     - 782,347
   * - :doc:`scan_tree_shift_hold`
     - 3
     - A
     - routed, GDS
     - +0.369 / +1.155
     - 0
     - +0.042
     - 1,003
     - 0
     - 799,925
   * - :doc:`congestion_macro_gaps`, gap limits
     - 3
     - A
     - global route
     - -0.016 / +2.517
     - not reported
     - not reported
     - 3
     - not run
     - not reported
   * - :doc:`congestion_macro_gaps`, gap limits and the new cut
     - 3
     - B
     - global route
     - -0.276 / +1.583
     - not reported
     - not reported
     - 778
     - not run
     - not reported
   * - :doc:`clock_structure`, run F1
     - 3
     - A
     - routed, ECO, GDS
     - +0.357 / +1.527
     - 0
     - +0.078
     - 842
     - 0
     - 799,938
   * - :doc:`clock_tree_slew`, run a6
     - 3
     - A
     - routed, ECO, GDS
     - +0.643 / +1.722
     - 0
     - +0.039
     - 322
     - 0
     - not reported
   * - :doc:`revb_route`, run b3
     - 3
     - B
     - routed
     - -1.877 / +0.744
     - -21.2
     - +0.034
     - 1,960
     - 0
     - not reported
   * - :doc:`revb_route`, run b7
     - 3
     - B
     - routed, ECO rounds undone
     - -1.338 / not reported
     - not reported
     - not reported
     - 2,322
     - 0
     - not reported
   * - :doc:`clock_tree_slew`, run a14
     - 3
     - A
     - routed, ECO, GDS
     - +0.651 / +1.761
     - 0
     - +0.069
     - 281
     - 0
     - 787,778
   * - :doc:`revb_route`, run b11
     - 3
     - B
     - routed, ECO, GDS
     - -0.512 / +0.763
     - -8.8
     - +0.051
     - 1,960
     - 0
     - 754,774
   * - :doc:`revb_route`, run b13
     - 3
     - B
     - routed (4 calls), ECO
     - -0.440 / +0.747
     - -1.3
     - +0.064
     - 2,434
     - 0
     - 769,478
   * - :doc:`signoff_clean_build`, build of 02c9b98
     - 3
     - A
     - routed, ECO, GDS, SIGNOFF PASS
     - +0.651 / +1.761
     - 0
     - +0.069
     - 281
     - 0
     - 787,778
   * - :doc:`signoff_clean_build`, build of 02c9b98
     - 3
     - B
     - routed, ECO, GDS, SIGNOFF OPEN
     - -0.512 / +0.763
     - -8.8
     - +0.051
     - 1,960
     - 0
     - 754,774
   * - :doc:`revb_route`, run b14
     - 3
     - B
     - routed, ECO, GDS
     - -0.913 / +0.154
     - -1.8
     - +0.058
     - 1,781
     - 0
     - 755,348
   * - :doc:`revb_route`, run b18
     - 3
     - B
     - routed, ECO, GDS
     - -0.384 / +0.931
     - -3.2
     - +0.060
     - 2,208
     - 0
     - 765,840
   * - :doc:`release_1_0`, build of 1fd7ced
     - 3
     - A
     - routed, ECO, GDS, SIGNOFF PASS under the release bars
     - +0.651 / +1.761
     - 0
     - +0.069
     - 281
     - 0
     - 787,778
   * - :doc:`release_1_0`, build of 1fd7ced
     - 3
     - B
     - routed, ECO, GDS, SIGNOFF FAIL (one antenna net; setup and slew open)
     - -1.749 / +0.764
     - -5.5
     - +0.054
     - 1,781
     - 0
     - 754,700
   * - :doc:`revb_antenna`, on the ECO layout of that build
     - 3
     - B
     - antenna stage (2 diodes), GDS; sign-off antenna PASS, slack and electrical OPEN
     - -1.668 at sign-off / not reported
     - -2.8 at sign-off
     - not reported
     - 1,781 (not rerun)
     - 0
     - 754,700 and 2 diodes
   * - :doc:`release_1_0`, build of a692541
     - 3
     - A
     - routed, ECO, antenna stage (no diode), GDS, SIGNOFF PASS
     - +0.651 / +1.761
     - 0
     - +0.069
     - 281
     - 0
     - 787,778
   * - :doc:`release_1_0`, build of a692541
     - 3
     - B
     - routed, ECO, antenna stage (2 diodes), GDS, SIGNOFF OPEN (setup and slew)
     - -0.913 / +0.154
     - -1.8
     - +0.058
     - 1,781
     - 0
     - 755,353
   * - :doc:`revb_reset_skew`, run r1
     - 3
     - B
     - global route after the tree, propagated clocks (gate refused)
     - -1.210 / +1.523
     - -22.9
     - +0.121
     - 3,088
     - not run
     - not reported
   * - :doc:`revb_reset_skew`, run r3 (flow of f2000b4)
     - 3
     - B
     - routed, ECO, GDS
     - +0.021 / +1.023
     - 0
     - +0.055
     - 1,843
     - 0
     - 757,286
   * - :doc:`revb_reset_skew`, run r4 (r3 with slew repair on the global routes)
     - 3
     - B
     - global route after the tree, propagated clocks (gate refused)
     - -4.388 / +0.933
     - -813.5 (clk_pix)
     - +0.091
     - 29,215
     - not run
     - 798,307
   * - :doc:`release_1_0`, build of 4a9a433 (the same layout as a692541's)
     - 3
     - A
     - routed, ECO, antenna stage (no diode), GDS, SIGNOFF PASS
     - +0.651 / +1.761
     - 0
     - +0.069
     - 281
     - 0
     - 787,778
   * - :doc:`release_1_0`, build of 4a9a433 (the same layout as run r3)
     - 3
     - B
     - routed, ECO, antenna stage (no diode), GDS, SIGNOFF OPEN (electrical)
     - +0.021 / +1.023
     - 0
     - +0.055
     - 1,843
     - 0
     - 757,286
   * - :doc:`revb_slew_patch`, trial 2 (a buffer in a free site on 225 nets after the ECO of 4a9a433)
     - 3
     - B
     - slew patch routed with rip-up, not kept (101 nets without a free site)
     - not measured
     - not measured
     - not measured
     - not reported
     - 116
     - not reported
   * - :doc:`revb_slew_patch`, p4 (column held to 66 % during global placement)
     - 3
     - B
     - global route after the tree (gate refused)
     - -1.395 (worst)
     - not reported
     - not reported
     - 2,906
     - not run
     - not reported
   * - :doc:`revb_slew_patch`, p5 (p4 with 20 % slew and load margins in the repair after the tree)
     - 3
     - B
     - routed and ECO, not kept (106 pins over 0.5 ns by the flow)
     - -0.030 / +1.470
     - -0.030
     - +0.065
     - 1,952
     - 0
     - not reported
   * - :doc:`revb_channel_halo`, h1 (no halo on the north and south sides of revision B's macros)
     - 3
     - B
     - global route after the tree (gate refused)
     - -0.270 (worst)
     - not reported
     - +0.051
     - 8,803
     - not run
     - not reported
   * - :doc:`revb_channel_halo`, h2 (h1 with the column held to 63 %)
     - 3
     - B
     - global route after the tree (gate refused)
     - -1.011 (worst)
     - not reported
     - +0.043
     - 5,007
     - not run
     - not reported
   * - :doc:`signoff_clean_build`, build of 9af2992
     - 3
     - A
     - routed, ECO, antenna stage (no diode), GDS, SIGNOFF PASS (the release build's layout)
     - +0.651 / +1.761
     - 0
     - +0.069
     - 281
     - 0
     - 787,778
   * - :doc:`signoff_clean_build`, build of 9af2992
     - 3
     - B
     - routed, ECO, antenna stage (no diode), GDS, SIGNOFF OPEN (electrical; the release build's layout)
     - +0.021 / +1.023
     - 0
     - +0.055
     - 1,843
     - 0
     - 757,286
   * - :doc:`revb_slew_sizing`, s1 (drivers sized for slew at 0.45 ns on the global routes ahead of the repair)
     - 3
     - B
     - global route after the tree (gate refused)
     - -0.991 (worst)
     - not reported
     - +0.061
     - 2,658
     - not run
     - not reported
   * - :doc:`revb_slew_sizing`, s2 (as s1 at 0.40 ns, then let on at 2,600 tracks)
     - 3
     - B
     - detailed routing, stopped (726 violations after each of 3 calls)
     - -0.169 (worst, at the gate)
     - not reported
     - +0.068
     - 2,545
     - 726
     - not reported
   * - :doc:`revb_slew_sizing`, s3 (drivers sized for slew at 0.45 ns after the repair on the global routes)
     - 3
     - B
     - routed and ECO; antenna stage stopped (no site for a diode), then GDS with the antenna change; 35 pins over 0.5 ns at sign-off, every other group passed but record (the release build's figures)
     - +0.008 / +1.010
     - 0
     - +0.087
     - 1,884
     - 0
     - 758,556
   * - :doc:`revb_slew_sizing`, s4 (as s3 at 0.42 ns)
     - 3
     - B
     - detailed routing; extraction refused (10 nets left without wires by the rip-up round)
     - -0.275 (worst, at the gate)
     - not reported
     - +0.069
     - 1,893
     - 0 (10 nets open)
     - not reported
   * - :doc:`revb_slew_sizing`, s5 (s3 with a second driver on 11 clock nets)
     - 3
     - B
     - global route after the tree (gate refused)
     - -2.660 (worst)
     - not reported
     - +0.077
     - 3,958
     - not run
     - not reported
   * - :doc:`revb_slew_sizing`, s6 (s4 with the rip-up round's wires destroyed in an incremental global route)
     - 3
     - B
     - detailed routing; extraction refused (the same 10 nets left without wires)
     - -0.275 (worst, at the gate)
     - not reported
     - +0.069
     - 1,893
     - 0 (10 nets open)
     - not reported
   * - :doc:`placement_seed`, seed 1
     - 4
     - A
     - global route
     - +1.239 / +1.943
     - 0
     - +0.062
     - 2,283
     - not run
     - 740,846
   * - :doc:`placement_seed`, seed 4 (adopted)
     - 4
     - A
     - global route
     - +0.555 / +2.540
     - 0
     - +0.068
     - 1
     - not run
     - 725,362
   * - :doc:`placement_seed`, seed 1
     - 4
     - B
     - global route
     - +0.400 / +2.405
     - 0
     - +0.064
     - 3,891
     - not run
     - 728,755
   * - :doc:`placement_seed`, y2 (adopted)
     - 4
     - A
     - routed, ECO
     - +0.060 (worst, flow's extraction)
     - 0
     - not reported
     - 72 at the gate
     - 0
     - 766,541
   * - :doc:`frame_end_layout`, seed 11 (adopted)
     - 5
     - A
     - global route
     - +0.314 / +2.757
     - 0
     - not reported
     - 41
     - not run
     - not reported
   * - :doc:`frame_end_layout`, build of f4b2ecf
     - 5
     - A
     - routed, ECO
     - +0.145 (worst, sign-off at ss)
     - 0
     - +0.074
     - 286 at the gate
     - 0
     - 792,576
   * - :doc:`revb_placement_start`, b3
     - 5
     - B
     - global route
     - +0.284 / +2.401
     - 0
     - +0.050
     - 5,746
     - not run
     - 731,462
   * - :doc:`revb_placement_start`, a13 (adopted)
     - 5
     - B
     - global route
     - +1.134 / +2.689
     - 0
     - +0.055
     - 129; 1,080 at the route stage's gate
     - not run
     - 724,906
   * - :doc:`trim_stage`, build of 5cf0b22
     - 5
     - A
     - routed, ECO, trim stage
     - +0.121 (worst, sign-off at ss)
     - 0
     - +0.074
     - 286 at the gate
     - 0
     - 792,658
   * - :doc:`trim_stage`, build of 5cf0b22
     - 5
     - B
     - routed, trim stage (the ECO's patch dropped)
     - +0.325 (worst, sign-off at ss)
     - 0
     - +0.067
     - 1,080 at the gate
     - 0
     - 767,002

Netlist 1 has 38,214 cells and 10,609 registers, netlist 2 has 38,687 and 10,740, netlist 3 has 38,370 and 10,609, netlist 4 (3cadd85) has 38,646 and 10,610, and netlist 5 (7ca0bba) has 38,517 and 10,610. On 8 threads the floorplan takes 1 s, placement with its checks 22 s, global route 9 s, the clock tree stage 30 to 50 s and routing about 4 minutes. On 6 threads, with the padding for mode shift, the clock tree stage takes about 4 minutes and routing about 16.
