run,netlist_sha256,die_um,spine_um,channels_um,stage_reached,s_um2,utilization_pct,spine_window_pct,spine_window_grown_pct,cells_after_repair_um2,wns_func_ns,tns_func_ns,wns_shift_ns,hold_ff_ns,overflow_h,overflow_v,worst_mouth,worst_mouth_pct,drc,clock_insertion_ss_ns,clock_skew_ss_ns,sram_clk0_offset_ns,cells_after_tree_um2,change
r01,913463cf90084b95,2374.98 x 1697.28,317.86,ch12 83.94 / gap23 24.14 / ch34 83.94 / gap45 26.44 / east 64.62,trial global route before repair,548317,47.92,73.0,80.3,,-818.036,-7447424.948,-817.458,0.054,11067,2912,ch34 bottom,112.7,not run,,,,,previous flow; timing read at detailed placement
r02a,913463cf90084b95,2374.98 x 1697.28,317.86,ch12 83.94 / gap23 24.14 / ch34 83.94 / gap45 26.44 / east 64.62,repair,548317,47.92,73.0,80.3,666764,0.547,0.000,2.612,0.052,,,ch34 bottom,112.7,not run,,,,,repair stage with unrestricted setup repair on the r01 placement
r02,913463cf90084b95,2374.98 x 1697.28,317.86,ch12 83.94 / gap23 24.14 / ch34 83.94 / gap45 26.44 / east 64.62,trial global route,548317,47.92,73.0,80.3,604933,0.216,0.000,1.503,0.052,13871,10609,ch34 bottom,112.7,not run,,,,,repair stage with setup repair kept to failing paths
r03,913463cf90084b95,2374.98 x 1697.28,317.86,ch12 83.94 / gap23 24.14 / ch34 83.94 / gap45 26.44 / east 64.62,trial global route,548317,47.92,73.1,80.5,602668,0.246,0.000,1.723,0.013,17666,9687,ch34 bottom,97.4,not run,,,,,channel groups from pin-edge pins only; merge gates of one channel only
r04,913463cf90084b95,2374.98 x 1697.28,317.86,ch12 83.94 / gap23 24.14 / ch34 83.94 / gap45 26.44 / east 64.62,trial global route,548317,47.92,73.1,80.4,599157,-0.450,-0.709,1.782,0.066,17508,9806,ch34 bottom,96.9,not run,,,,,SRAM timing view without the 0.04 ns address slew limit
r05,913463cf90084b95,2374.98 x 1697.28,317.86,ch12 83.94 / gap23 24.14 / ch34 83.94 / gap45 26.44 / east 64.62,trial global route,548317,47.92,59.1,65.0,607777,-0.857,-11.345,0.535,0.033,3085,18640,east top,196.3,not run,,,,,channels open to logic beyond a 60 um band at the mouth (not kept)
r06,913463cf90084b95,2374.98 x 1697.28,317.86,ch12 83.94 / gap23 24.14 / ch34 83.94 / gap45 26.44 / east 64.62,trial global route,548317,47.92,58.8,64.6,609769,-1.320,-29.190,1.082,0.027,2257,19286,east top,208.1,not run,,,,,r05 with routability-driven global placement (not kept)
r07,f3fee0214c4bb899,2374.98 x 1697.28,317.86,ch12 81.64 / gap23 25.52 / ch34 85.78 / gap45 27.82 / east 62.32,trial global route,496251,43.37,66.0,72.6,545046,0.323,0.000,1.479,0.173,16018,10611,ch34 bottom,122.3,not run,,,,,new netlist on the previous outline; measured S for flow/area.tcl
r08,f3fee0214c4bb899,2342.78 x 1672.80,,,floorplan (fit failed),496251,,,,,,,,,,,,,not run,,,,,new netlist on its own outline; channels need 12.71 um more width
r09,f3fee0214c4bb899,2374.98 x 1697.28,317.86,ch12 81.64 / gap23 25.52 / ch34 85.78 / gap45 27.82 / east 62.32,trial global route,496251,43.37,66.1,72.7,544894,-0.662,-5.969,0.326,0.173,17599,10181,ch34 bottom,118.6,not run,,,,,density cap beyond the channel groups during global placement (not kept)
r10,f3fee0214c4bb899,2374.98 x 1697.28,317.86,ch12 81.64 / gap23 25.52 / ch34 85.78 / gap45 27.82 / east 62.32,trial global route,496251,43.37,66.3,72.9,543764,0.310,0.000,1.881,0.120,19088,5451,ch34 top,72.0,not run,,,,,spine region holds every ungrouped cell during global placement
r11,f3fee0214c4bb899,2342.78 x 1672.80,,,floorplan (fit failed),496251,,,,,,,,,,,,,not run,,,,,r08 repeated with the scripts of r10; same fit failure
r12,f3fee0214c4bb899,2374.98 x 1697.28,317.86,ch12 81.64 / gap23 25.52 / ch34 85.78 / gap45 27.82 / east 62.32,trial global route,496251,43.37,66.3,72.9,543764,0.310,0.000,1.881,0.120,19088,5451,ch34 top,72.0,not run,,,,,r10 repeated with the repair options moved to the tool layer; same result
r13,f3fee0214c4bb899,2374.98 x 1697.28,317.86,ch12 81.64 / gap23 25.52 / ch34 85.78 / gap45 27.82 / east 62.32,trial global route,496251,43.37,66.3,72.9,543762,0.328,0.000,1.826,0.121,19043,5661,ch34 top,72.0,not run,,,,,final scripts on the previous outline; ties split before the buffer trees
r14,f3fee0214c4bb899,2342.78 x 1672.80,,,floorplan (fit failed),496251,,,,,,,,,,,,,not run,,,,,final scripts on the netlist's own outline; same fit failure as r08
r15,018e0bb1b379cfd5,2342.78 x 1672.80,293.38,ch12 59.56 / gap23 23.68 / ch34 81.18 / gap45 25.98 / east 60.48,detailed placement,495939,48.02,72.3,79.5,,,,,,,,east top,74.1,not run,,,,,merge registers of each slice pair in its channel group; channel widths from the new netlist on the outline of the r07 S; measured S for flow/area.tcl
r16,018e0bb1b379cfd5,2342.32 x 1672.80,293.38,ch12 59.56 / gap23 23.68 / ch34 81.18 / gap45 25.98 / east 60.02,trial global route,495939,48.05,72.3,79.5,542644,0.265,0.000,1.207,0.009,22133,8162,east top,75.04,not run,,,,,the netlist's own outline from a clean build; east top one net over its limit
r17,21af2ab60bbc70ee,2342.32 x 1672.80,293.38,ch12 65.08 / gap23 26.44 / ch34 67.38 / gap45 28.74 / east 62.78,detailed placement,497386,48.19,72.3,79.5,,,,,,,,gap45 top,67.5,not run,,,,,preamble read select registers in their channel groups; gates join through gates already taken; channel widths from the new netlist on the outline of the r15 S; measured S for flow/area.tcl
r18,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 65.54 / gap23 26.44 / ch34 67.38 / gap45 29.20 / east 62.78,trial global route,497386,48.12,72.4,79.7,542395,0.338,0.000,1.398,0.033,18574,6963,gap45 top,66.0,not run,,,,,the netlist's own outline from a clean build; every mouth passes
r19,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 65.54 / gap23 26.44 / ch34 67.38 / gap45 29.20 / east 62.78,trial global route,497386,48.12,72.3,79.6,541628,0.048,0.000,1.019,0.111,23728,8108,gap45 top,66.0,not run,4.31,0.149,-0.122,555147,clock tree with a 0.3 ns skew limit and clock gates at their registers; repair after the tree on propagated clocks; timing with propagated clocks from here on
r20,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 65.54 / gap23 26.44 / ch34 67.38 / gap45 29.20 / east 62.78,trial global route,497386,48.12,72.3,79.6,541628,0.048,0.000,1.019,0.111,23728,8108,gap45 top,66.0,not run,4.31,0.149,-0.122,555147,setup margin of 0.2 ns after the tree; no effect as setup repair stopped at the test ports
r21,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 65.54 / gap23 26.44 / ch34 67.38 / gap45 29.20 / east 62.78,trial global route,497386,48.12,72.3,79.6,541628,0.339,0.000,1.159,0.112,23439,7681,gap45 top,66.0,not run,4.31,0.149,-0.122,555303,test ports left out of setup repair after the tree; func setup repaired to the margin
r22a,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 65.54 / gap23 26.44 / ch34 67.38 / gap45 29.20 / east 62.78,global placement (failed),497386,48.12,,,,,,,,,,,,not run,,,,,u_preamble_reader and u_preamble_writer in ch34 top beyond the group; region at 152% (not kept)
r22b,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 65.54 / gap23 26.44 / ch34 67.38 / gap45 29.20 / east 62.78,detailed placement,497386,48.12,70.4,77.5,,,,,,,,ch34 top,113.3,not run,,,,,u_preamble_writer in ch34 top beyond the group (not kept)
r22c,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 65.54 / gap23 26.44 / ch34 67.38 / gap45 29.20 / east 62.78,detailed placement,497386,48.12,69.7,76.6,,,,,,,,ch34 top,139.9,not run,,,,,u_preamble_reader in ch34 top beyond the group (not kept)
r22d,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 65.54 / gap23 26.44 / ch34 67.38 / gap45 29.20 / east 62.78,detailed placement,497386,48.12,70.5,77.6,,,,,,,,east top,182.9,not run,,,,,u_header_tracker in east top beyond the group (not kept)
r22e,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 65.54 / gap23 26.44 / ch34 67.38 / gap45 29.20 / east 62.78,detailed placement,497386,48.12,70.6,77.6,,,,,,,,ch12 bottom,115.1,not run,,,,,slice write order in ch12 bottom beyond the group (not kept)
r22f,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 65.54 / gap23 26.44 / ch34 67.38 / gap45 29.20 / east 62.78,detailed placement,497386,48.12,70.5,77.5,,,,,,,,ch34 bottom,158.3,not run,,,,,slice read order in ch34 bottom beyond the group (not kept)
r23,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,497483,48.13,72.6,79.8,544395,-0.349,-0.368,-0.426,0.104,24359,3447,ch12 top,69.6,not run,4.25,0.262,-0.134,559005,port rows at the pinned ends of gap23 and gap45 with the input registers; straps through the feedthrough halves; check-channels also on cts.def
r24,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,497483,48.13,72.6,79.8,604350,,,,,29896,4008,ch12 top,69.6,not run,,,,625161,r23 with empty regions over the free channel rows; repair grew the cells by 60000 um2 (not kept)
r25,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,repair,497483,48.13,72.6,79.8,544356,,,,,,,ch12 top,69.6,not run,,,,,r23 with repair buffers joined to the group of their loads; no fewer nets across the mouths (not kept)
r26,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,497483,48.13,72.4,79.6,544695,-0.240,-0.593,-1.741,0.100,25042,2820,ch12 top,70.4,not run,3.97,3.650,,561838,r23 with the output registers in the spine at the gap ends; regions kept the tree's buffers out (not kept)
r27,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,497483,48.13,72.4,79.6,542009,0.377,0.000,1.659,0.103,19785,2008,ch12 top,70.4,not run,3.37,0.216,-0.110,557889,r26 with the port and output regions removed after global placement; port buffers in the port rows
r28,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off (whole run),497483,48.13,72.4,79.6,542009,-0.740,-2.0,1.058,0.073,19785,2008,ch34 bottom,185.8,0,3.23,0.339,,557889,r27 taken through detailed route (0 violations in 6 minutes); extracted timing from the sign-off run
r29,21af2ab60bbc70ee,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,497483,48.13,72.4,79.6,517342,0.392,0.000,,0.106,22870,2485,ch34 bottom,81.9,not run,,,,526410,mouth buffers at the mouth line; data nets at 1.0 ns transition
r30,commit f7fcb65,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,,,70.6,77.7,504237,0.392,0.000,,0.100,10633,816,ch34 bottom,51.2,not run,,,,512966,write data across the mouths a byte or a cell at a time
r31,commit 3c96ed8,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,,,68.5,75.3,,0.398,0.000,,0.103,9638,566,gap23 bottom,66.0,not run,,,,499958,active set delivered a word at a time; parser without its set copy
r33,commit 183e82f,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,,,70.5,77.6,524449,0.398,0.000,,0.102,22522,7249,gap45 top,65.0,not run,,,,531805,decoder store copies in each transform unit; widest spine cut 1085 nets (not kept as the layout base)
r34,commit 1c8a76c,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,,,68.1,74.9,,,,,,5795,491,gap23 top,96.1,not run,,,,,fec and dmp output stages in the port rows (not kept: gap23 top over its tracks)
r35,commit 1c8a76c,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,,,68.5,75.4,,,,,,10460,512,gap45 top,71.8,not run,,,,,dmp output stage alone in the port rows
r36,commit ff0e0b9,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,,,72.3,79.5,517229,0.411,0.000,,0.117,13187,2841,gap45 top,70.5,not run,,,,526700,decoder store copies write-only (frozen RTL)
r37,commit ff0e0b9,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,,,80.0,88.0,,,,,,25854,4478,,,not run,,,,,each transform unit in a region under columns 4 and 5 (not kept)
r38,commit ff0e0b9,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair,,,72.3,79.5,517229,0.058,0.000,,0.145,13187,2841,,,0,,,,,repair on the global routes and of the routed design (flow cf659a0); figures from the repair's own extraction
r39,commit 4930d3a,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off (stopped),,48.11,72.5,79.8,517164,0.059,0.000,,0.126,,,ch34 bottom,67.4,,,,,531634,first make signoff from a clean checkout; antenna and port buffer and clock slew findings
r40,commit 1edfe6e,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,497278,48.11,72.5,79.8,520005,0.428,0.000,1.751,0.119,19169,2458,ch34 bottom,74.0,0,3.14,0.375,,541728,make signoff from a clean checkout: base SIGNOFF PASS; overflow miss
r41,commit d469e95,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off (stopped),497278,48.11,72.5,79.8,520005,0.428,0.000,1.751,0.119,19169,2458,ch34 bottom,74.0,0,3.14,0.375,,541728,base layout as r40; ECO clock slew 151 ps at tt on one leaf
r42,commit 231c22f,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,layout (stopped),,,,,,,,,,,,,,,,,,,stopped for the ECO clock leaf fix
r43,commit fdf5458,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,497278,48.11,72.5,79.8,520005,0.428,0.000,1.751,0.119,19169,2458,ch34 bottom,74.0,0,3.14,0.375,,541728,release 1.0: make signoff from a clean checkout; SIGNOFF PASS for l1d and l1d_eco; overflow miss
r44,commit 942d953,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair and own checks,497278,48.11,73.2,80.6,,0.367,0.000,,0.118,,,,,,3.824,0.305,0.064,,ECO room 90 um at 40%; tree as release 1.0 (skew 0.3 ns; slew 130 ps)
r45,commit 942d953,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair and own checks,497278,48.11,73.2,80.6,,0.096,0.000,,0.103,,,,,,3.334,0.333,0.148,,ECO room 90 um; tree slew 150 ps
r46,commit 942d953,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair and own checks,497278,48.11,73.2,80.6,,0.299,0.000,,0.112,,,,,,3.324,0.267,0.121,,ECO room 90 um; tree skew 0.1 ns and slew 150 ps
r47,commit 942d953,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair and own checks,497278,48.11,73.4,80.8,,0.389,0.000,,0.109,,,ch34 bottom,78.3,,3.475,0.285,0.068,,ECO room 110 um with the write walk; tree skew 0.1 ns and slew 150 ps
r48,commit 942d953,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off (fail),497278,48.11,73.4,80.8,,0.451,0.000,,0.112,,,ch34 bottom,78.3,1,3.475,0.285,0.068,,make signoff from a clean checkout: one slew pin at 1.068 ns and one npc.2 space in both revisions
r49,commit 8b5107e,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,slack and electrical,497278,48.11,73.4,80.8,,0.394,0.000,,0.109,,,,,,,,,,routed repair holds data nets to 0.9 ns; sign-off slack and electrical pass
r50,commit 1aad9b1,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair and own checks,497278,48.11,73.4,80.8,,0.074,0.000,,0.128,,,ch34 bottom,71.2,,3.710,0.280,0.135,,and2_0 padded like the tie cell; routed repair cells placed again beside padded cells
r51,commit 1aad9b1,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair and own checks,497278,48.11,73.7,81.1,,0.182,0.000,,0.120,,,ch34 bottom,83.3,,3.413,0.244,0.113,,ECO room centred on the slice write stage at 120 um (not kept)
r52,commit 20f812b,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,497278,48.11,73.4,80.8,,0.188,0.000,0.328,0.107,18615,2889,ch34 bottom,71.2,0,3.710,0.280,0.135,,release 1.1: make signoff from a clean checkout; SIGNOFF PASS for l1d and l1d_eco; overflow and clock insertion misses
r53,commit 5b2ac2e,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,497272,48.11,75.2,82.8,,0.407,0.000,,0.101,22760,2186,,,not run,,,,,transform units in regions at the east end with flat synthesis; 669 nets tie the units' store copies (not kept)
r54,commit 732106c,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair and own checks,501890,48.56,74.3,81.7,,0.093,0.000,,0.122,11723,1761,ch34 bottom,61.2,0,4.510,0.361,,,store copies apart in synthesis and no unit regions (not kept: insertion 4.5 ns at ss)
r55,commit 732106c,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair and own checks,501890,48.56,75.4,82.9,,0.082,0.000,,0.118,10956,873,gap45 top,81.3,0,3.588,0.379,0.131,,store copies apart and each transform unit in its own spine region (not kept: skew and gap45 top)
r56,commit 732106c,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair and own checks,501890,48.56,78.2,86.0,,0.375,0.000,,0.116,12423,1452,gap45 top,100.3,0,3.639,0.300,,,as r55 with units packed to 90% of the spine density (not kept)
r57,commit 732106c,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,501890,48.56,85.0,93.5,,-1.094,-24.362,,0.101,12750,1506,,,not run,,,,,as r55 with units packed to 80% (not kept)
r58,commit 732106c,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,501890,48.56,74.1,81.5,,0.398,0.000,,0.102,12585,1736,,,not run,,,,,as r55 with the header tracker in a region between the units (not kept: ch34 bottom and east bottom)
r59,commit 732106c,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair and own checks,501890,48.56,75.4,82.9,,0.080,0.000,,0.131,10956,873,gap45 top,67.8,0,3.582,0.398,,,r55 with late clock branches strengthened on the global routes (not kept)
r60,commit 732106c,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair and own checks,501890,48.56,75.4,82.9,,,,,,10956,873,,,0,3.441,0.565,,,r55 with a tree skew limit of 0.3 ns; 3.254 and 0.362 ns with r59's step (not kept)
r61,commit 732106c,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair and own checks,501890,48.56,75.4,82.9,,0.073,0.000,,0.120,10956,873,gap45 top,84.0,0,3.626,0.417,,,r55 with late clock branches strengthened on the routed design in one pass (not kept)
r62,commit 732106c,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair and own checks,501890,48.56,75.4,82.9,,0.067,0.000,,0.104,10956,873,gap45 top,78.6,0,3.987,0.778,,,as r61 with a second pass (not kept)
r63,commit c3cca43,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair and own checks,501890,48.56,75.6,83.1,,0.322,0.000,,0.113,10144,1303,gap45 top,70.5,0,3.542,0.256,0.214,,unit regions clear of the output register boxes; clk0 of 5B and 5T 0.214 and 0.183 ns ahead of their captures
r64,commit c3cca43,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off (fail),501890,48.55,75.6,83.1,553553,0.502,0.000,1.431,0.113,10144,1303,gap45 top,70.5,0,3.542,0.256,0.214,,make signoff from a clean checkout: SIGNOFF PASS for l1d and l1d_eco; clk0 of 5B and 5T over budget
r65,commit 884b8f7,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed repair and own checks,501890,48.56,75.6,83.1,,0.321,0.000,,0.113,10144,1303,gap45 top,70.5,0,3.541,0.256,0.069,,clock buffer at the clk0 pin of 5B and 5T
r66,commit 7c74e1b,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,501890,48.55,75.6,83.1,553558,0.501,0.000,1.431,0.113,10144,1303,gap45 top,70.5,0,3.541,0.256,0.069,,release 1.2: make signoff from a clean checkout; SIGNOFF PASS for l1d and l1d_eco; overflow and clock insertion misses
r70,commit d930e73,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,501890,48.55,75.6,83.1,553558,0.501,0.000,1.431,0.113,10144,1303,gap45 top,70.5,0,3.541,0.256,0.069,,make signoff from a clean checkout on a new machine; every figure as r66; its repaired database serves the tree trials of r71
r72,commit 5d99945,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,501890,48.55,75.6,83.1,553558,0.501,0.000,1.431,0.113,10144,1303,gap45 top,70.5,0,3.541,0.256,0.069,,release 1.3: make signoff from a clean checkout; base as r66; ECO revision with VERSION 0x02 (138 cells added or moved); SIGNOFF PASS for l1d and l1d_eco; overflow and clock insertion misses
r74,commit 8c91649,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,501890,48.55,75.6,83.1,553558,0.501,0.000,1.431,0.113,10144,1303,gap45 top,70.5,0,3.541,0.256,0.069,,make signoff from a clean checkout after the record fix; as r72; both revisions recorded by the run itself
r75,commit ca9e955,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,501890,48.56,75.4,82.9,,-1.804,-100.396,,0.101,23053,10388,,,not run,,,,,transform units cut into one tile of rows per position in one column (not kept)
r76,commit ca9e955,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,501890,48.56,75.7,83.3,,-2.673,-153.316,,0.103,27641,8255,,,not run,,,,,transform units cut into tiles in four columns (not kept)
r77,commit ca9e955,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,501890,48.56,74.2,81.6,,0.404,0.000,,0.103,9128,1112,,,not run,,,,,both transform units at the spine's west end (not kept: channel halves 47 tracks)
r78,commit ca9e955,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,501890,48.56,73.9,81.3,,-3.667,-376.182,,0.101,17727,2033,,,not run,,,,,one transform unit at each end of the spine (not kept)
r79,commit ca9e955,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,501890,48.56,75.6,83.1,,0.399,0.000,,0.100,10144,1303,,,not run,,,,,control: tiling code with no unit named; congestion report as r72
r80,commit ca9e955,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,501890,48.56,74.4,81.9,,-1.266,-42.614,,0.101,22079,2901,,,not run,,,,,transform units at the west end and the parser in a region east of them (not kept)
r81,commit ca9e955,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,501890,48.56,76.3,83.9,,0.392,0.000,,0.102,29537,5515,,,not run,,,,,the parser in a region at the west end and the transform units east of it (not kept)
r82,commit ca9e955,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,501890,48.55,75.6,83.1,553558,0.501,0.000,1.431,0.113,10144,1303,gap45 top,70.5,0,3.541,0.256,0.069,,make signoff from a clean checkout with the tiling code and no unit named; both final DEFs as r72; SIGNOFF PASS for l1d and l1d_eco; overflow and clock insertion misses
r83,commit d97ffa5,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,501890,48.55,75.6,83.1,553558,0.501,0.000,1.431,0.113,10144,1303,gap45 top,70.5,0,3.541,0.256,0.069,,make signoff from a clean checkout with a GDS merge free of time stamps; both final DEFs as r72; GDS sha256 8180af70 (base) and c4256660 (ECO); SIGNOFF PASS for l1d and l1d_eco; overflow and clock insertion misses
r84,commit bb2c9a2,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,501890,48.55,75.6,83.1,553558,0.501,0.000,1.431,0.113,10144,1303,gap45 top,70.5,0,3.541,0.256,0.069,,make signoff from a clean checkout with the two revisions signed off one after the other; DEFs and GDS as r83; SIGNOFF PASS for l1d and l1d_eco; bench 32.8 s base and 35.2 s ECO; overflow and clock insertion misses
r86,commit bc49f68,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,501890,48.55,75.6,83.1,553558,0.501,0.000,1.431,0.113,10144,1303,gap45 top,70.5,0,3.541,0.256,0.069,,release 1.6: make signoff from a clean checkout with the slice buffer unit bench in eco-unit; DEFs and GDS as r83 and r84; SIGNOFF PASS for l1d and l1d_eco; overflow and clock insertion misses
r87,commit 7a94fce,2343.24 x 1672.80,287.94,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,501694,48.54,76.5,84.2,,0.395,0.000,,0.102,12699,1567,,,not run,,,,,"macro rows one row height inward (bottom y 8.16 um, top y 979.20 um) so that their spine edges lie just past gcell lines; channel halves 1 track; not kept: spine +2,555"
r88,commit 7a94fce,2343.24 x 1672.80,289.80,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,501890,48.56,74.8,82.2,,0.398,0.000,,0.103,16850,1836,,,not run,,,,,macro spine edges exactly on the gcell lines (off the placement grid); channel halves 42 tracks; not kept
r89,commit 7a94fce,2343.24 x 1672.80,290.66,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,501793,48.55,76.1,83.7,,0.397,0.000,,0.101,10452,2059,,,not run,,,,,bottom macro row only one row height up; channel halves 719 tracks (ch34 top 380); not kept
r90,commit 7a94fce,2343.24 x 1672.80,287.94,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,501890,48.56,75.0,82.5,,0.396,0.000,,0.100,14000,1867,,,not run,,,,,"as r87 with a 5 um keep-out at the macro ends, every spine row of r86 kept; channel halves 3 tracks; not kept: spine +3,856"
r91,commit 7a94fce,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,502087,48.58,73.4,80.8,,0.399,0.000,,0.101,12790,1703,,,not run,,,,,"control for r87: macro rows of r86 with a 5 um keep-out at the macro ends, two more spine rows; channel halves 24 tracks; not kept"
r92,commit 60c6b87,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,501890,48.55,75.6,83.1,553558,0.501,0.000,1.431,0.113,10144,1303,gap45 top,70.5,0,3.541,0.256,0.069,,release 1.7: make signoff from a clean checkout with the timed gate simulation targets added (not run by make signoff); DEFs and GDS as r86; SIGNOFF PASS for l1d and l1d_eco; overflow and clock insertion misses
r93,commit dfe0703,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,501890,48.55,75.6,83.1,553558,0.501,0.000,1.431,0.113,10144,1303,gap45 top,70.5,0,3.541,0.256,0.069,,release 1.7 repeated on a Debian 13 build machine: DEFs and GDS as r86; SIGNOFF PASS for l1d and l1d_eco; overflow and clock insertion misses; CI 10 of 10
r94,commit 8e8372b,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,503027,48.66,75.4,82.9,558302,0.237,0.000,1.738,0.098,16811,2419,gap23 top,76.0,0,3.422,0.308,0.092,,register bank read data without reset; layout rebuilt with the unchanged flow; SIGNOFF PASS for l1d; l1d_eco fails electrical (1.167 ns); skew and routed channel count miss
r95,commit 07f0eae,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,503027,48.66,75.4,82.9,558298,0.237,0.000,1.738,0.098,16811,2419,gap23 top,76.0,0,3.422,0.268,0.092,,routed stage sizes a mouth buffer in a gated clock branch (buf_4 to buf_1); skew 0.308 to 0.268 ns; l1d_eco still fails electrical
r96,commit 07f0eae,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,trial global route,,,,,,,,,,12874,1989,,,not run,,,,,"parser in a placement region at the spine's west end (not committed); channel halves up to 104 tracks (east bottom); routed channel count 88.3% at ch34 bottom and 88.1% at gap45 top when carried through the routed stage on b9d925d; not kept"
r97,commit 8d95ce7,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,503027,48.66,75.4,82.9,558298,0.237,0.000,1.738,0.098,16811,2419,gap23 top,76.0,0,3.422,0.268,0.092,,release 1.8: make signoff from a clean checkout; ECO stage sizes drivers of changed nets over the routed slew limit; SIGNOFF PASS for l1d and l1d_eco; overflow, clock insertion and routed channel count misses
r98,commit 2f7bf16,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed stage,503027,48.66,75.4,82.9,,,,,,16419,2393,gap23 bottom,74.6,not run,3.653,0.509,,,"edge strips over all five top macros closed from the trial global route on, on r97's tree layout (not committed); clock skew and insertion over: the two registers of the gap45 top branch 0.30 ns late; not kept"
r99,commit 2f7bf16,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed stage,503027,48.66,75.4,82.9,,,,,,16558,2484,ch34 bottom,81.9,not run,4.239,0.733,0.708,,"r98 with the mouth repair leaving clock nets alone (not committed); tree worse, three macros' clk0 out of budget; not kept"
r100,commit 90c35a0,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed stage,503027,48.66,75.4,82.9,,,,,,16419,2393,gap23 bottom,71.7,not run,3.468,0.312,,,"edge strips over 1T to 4T closed; routed channel count passes; skew 0.312 ns from the gap23 top parser branch routed through the spine"
r101,commit c59ba26,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed stage,503027,48.66,75.4,82.9,,,,,,16419,2393,gap23 bottom,71.7,not run,3.419,0.263,0.131,,"routed stage sizes a lagging mouth branch (buf_4 to buf_8); final DEF 71ee54dd"
r102,commit c59ba26,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,503027,48.66,75.4,82.9,557377,0.497,0.000,1.615,0.107,16419,2393,gap23 bottom,71.7,0,3.419,0.263,0.131,,release 1.9: make signoff from a clean checkout; SIGNOFF PASS for l1d and l1d_eco; overflow and clock insertion misses; routed channel count passes
r103,commit 4c3a2eb,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed stage,503027,48.66,75.4,82.9,,,,,,16394,2403,gap45 top,71.8,not run,3.380,0.222,,,"r101 with the edge strips over 1B, 4B and 5B closed too (not committed); no mouth gained, gap23 bottom 71.7% as before; routed-repair setup +0.089 ns; not kept"
r104,commit f76b37b,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed stage,,,,,,-1.608,-150.229,,,,,,,not run,,,,,"credit, pipeline and read queue mends alone; decoder store select -0.98 ns after the tree; not kept"
r105,commit ad0e001,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,,49.42,,,,0.202,0.000,0.704,0.110,12351,2270,ch34 bottom,86.8,0,3.871,0.307,,,"every port mend; make signoff from RTL; electrical fails on one 1,160 um net (1.11 ns at ss) in both revisions"
r106,commit fb2922b,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,,49.42,,,,,,,,,,,,not run,,,,,"routed slew step at 0.9 ns on the quick extraction, one driver; electrical fails (1.141 ns, 5 pins); stopped after the base sign-off"
r107,commit 48420f4,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed stage,,,,,,,,,,,,,,,,,,,routed slew step at 0.72 ns; stopped resizing a held mouth buffer (ODB-0368)
r108,commit dc18b16,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed stage,,,,,,,,,,,,,,not run,,,,,"611 drivers sized; a decoder flop moved 186 um; electrical fails (1.569 ns, 4 pins)"
r109,commit 1ba3507,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed stage,,,,,,,,,,,,,,not run,,,,,"exact extraction, 0.8 ns, 153 drivers; the same flop moved 186 um; electrical fails (1.588 ns, 20 pins)"
r110,commit 2842e2c,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,,49.42,,,,0.201,0.000,0.710,0.110,12351,2270,ch34 bottom,86.8,0,3.871,0.307,0.084,,"release 2.0: flops keep their size, 147 drivers sized; SIGNOFF PASS for l1d and l1d_eco; overflow, clock insertion and skew, channel mouth and utilization misses"
r111,commit 23088ac,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,routed stage,499190,48.30,,,520184,-0.264,-1.143,,0.107,,,,,,,,,,"parser's table entries without reset; repair stage -0.96 ns on the decoder's source select, tree repair -1.169 ns, routed stage -0.264 ns on the flow's own timing; not signed off"
r112,commit bbeffea,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,499190,48.30,,,524003,0.129,0.000,1.268,0.104,13054,2207,ch34 bottom,73.3,0,3.704,0.259,0.094,544527,"buffer trees keep 30% of each slew limit; SIGNOFF PASS for l1d and l1d_eco; overflow and clock insertion misses"
r113,commit cf396f2,2343.24 x 1672.80,293.38,ch12 62.32 / gap23 31.50 / ch34 64.16 / gap45 33.80 / east 59.56,sign-off,499190,48.30,,,524003,0.129,0.000,1.268,0.104,13054,2207,ch34 bottom,73.3,0,3.704,0.259,0.094,544527,"release 2.1: r112's layouts with five more bench runs; SIGNOFF PASS for l1d and l1d_eco"
