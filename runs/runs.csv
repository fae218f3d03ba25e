run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001_synthesis_crossings,2026-12-23,50b10b1,synthesis,-104,,,,,8628.5,43697
001_synthesis_crossings,2026-12-23,81c3870,synthesis,15,,,,,8677.8,44239
002_placement_vt,2026-12-23,2e8c748,placement repair,19.4,0.0,10.8,0.099,,,47725
002_placement_vt,2026-12-23,58112dd,placement repair,30.9,0.0,9.8,0.099,,,47861
002_placement_vt,2026-12-23,f859564,placement repair,14.8,0.0,9.5,0.099,,9904,48017
003_equivalence,2026-12-23,780c3d8,equivalence,,,,,,,
003_equivalence,2026-12-23,2e8c748,equivalence,,,,,,,
004_early_signoff,2026-12-23,81c3870,early sign-off,,,,,,,
004_early_signoff,2026-12-23,58112dd,early sign-off,,,,,,,
005_flow_stops,2026-12-23,8f8f94d,floorplan to stitching,,,,,,,
006_cycles_per_triangle,2026-12-23,8f8f94d,placement repair K=3,24.7,0.0,10.6,0.100,,10754,52715
006_cycles_per_triangle,2026-12-23,8f8f94d,placement repair K=4,14.8,0.0,9.5,0.099,,9904,48017
006_cycles_per_triangle,2026-12-23,8f8f94d,placement repair K=5,18.3,0.0,8.9,0.100,,9330,44428
006_cycles_per_triangle,2026-12-23,8f8f94d,placement repair K=6,17.3,0.0,9.2,0.099,,9088,42984
002_placement_vt,2026-12-23,3cf8e21,placement repair,15.9,0.0,9.5,0.099,,9904,48017
007_clock_tree,2026-12-23,,clock tree (SRAMs on leaf nets),,,-18.5,,,,
007_clock_tree,2026-12-23,,clock tree (own SRAM buffers),15.7,0.0,5.7,,,,
007_clock_tree,2026-12-23,5ff0cf2,clock tree (delay cells for hold),17.9,0.0,5.2,,,,
008_routing,2026-12-23,,detailed route (port pins off track),,,,0,1919,,
008_routing,2026-12-23,,detailed route (SRAM pin edges),,,,0,,,
008_routing,2026-12-23,,detailed route (SRAM pins off M4),,,,0,2369,,
008_routing,2026-12-23,,detailed route (V8 stack cuts),,,,0,4308,,
008_routing,2026-12-23,,detailed route (queue SRAM gap),,,,0,2,,
008_routing,2026-12-23,2998943,detailed route,17.4,0.0,6.2,0,0,8425.1,54737
009_signoff,2026-12-23,2998943,full sign-off (SRAM stacks two cuts),25.9,0.0,6.1,0,0,8425.1,54737
009_signoff,2026-12-23,,drop and deck checks (SRAM stacks strap wide),,,,0,23,,55778
009_signoff,2026-12-23,a2bd47c,full sign-off (SRAM stacks five cuts),24.4,0.0,4.4,0,46,8488.5,55649
009_signoff,2026-12-23,8bf4c3e,full sign-off (four cuts and queue block moved),19.1,0.0,4.5,0,0,8418.7,54893
011_clock_tree,2026-12-23,00f80e6,full sign-off (BUFx4 and BUFx8 tree),17.5,0.0,4.9,0,0,8505.1,56747
012_clock_entry,2026-12-23,4d94027,final layout (clk at 22.4 um),10.6,0.0,4.9,0,,8505.1,56747
012_clock_entry,2026-12-23,,final layout (clk at 78.7 um),13.9,0.0,6.4,0,,8481.6,56343
013_hold_delay_cells,2026-12-23,a7992db,final layout (chains by location),10.6,0.0,4.9,0,,8505.1,56747
013_hold_delay_cells,2026-12-23,424f3dc,full sign-off (chains by leaf),18.8,0.0,6.7,0,0,8360.2,54411
014_release,2026-12-23,37a3b11,full sign-off (release),18.8,0.0,6.7,0,0,8360.2,54411
015_hold_causes,2026-12-23,f0358bc,final layout (1.0 flow rebuilt; flow's extraction),12.4,0.0,6.7,0,,8360.2,54411
015_hold_causes,2026-12-23,e1080a7,final layout (SRAM taps; chains late to early; hold on global routes; flow's extraction),19.4,0.0,0.7,0,,7995.0,49085
015_hold_causes,2026-12-23,137de25,final layout (inputs asked 7 ps more; ECO round at 8.2 ps; flow's extraction),18.8,0.0,8.2,0,0,8022.4,49493
016_release_1_1,2026-12-23,575fed0,full sign-off (release),26.4,0.0,6.7,0,0,8022.4,49493
018_vt_use,2026-12-24,37a3b11,final layout (1.0 rebuilt; flow's extraction; SLVT 282 cells),12.4,0.0,6.7,0,0,8360.2,54411
018_vt_use,2026-12-24,575fed0,final layout (1.1 rebuilt; flow's extraction; SLVT 1215 cells),18.8,0.0,8.2,0,0,8022.4,49493
018_vt_use,2026-12-24,bf4ec2d,final layout (833 ps; flow's extraction; SLVT 2146 cells),18.9,0.0,8.2,0,0,8267.1,52110
017_first_833,2026-12-24,6cc3d23,sign-off timing at 833 ps (1.1 flow),26.4,0.0,6.7,0,,8267.1,52110
021_slvt_trials,2026-12-24,e387472,final layout (SLVT barred in power recovery; flow's extraction),19.0,0.0,8.3,0,,8258.4,51741
021_slvt_trials,2026-12-24,e387472,final layout (scan link buffers; flow's extraction),10.8,0.0,8.1,0,,8315.7,52718
021_slvt_trials,2026-12-24,e387472,final layout (both; flow's extraction),10.7,0.0,8.3,0,,8304.5,52288
019_input_reference,2026-12-24,56cff73,sign-off timing (56cff73 with the port delays of 8dc6584 and 9b175ce moved to sign-off's reference; no input hold extra),21.1,0.0,6.6,0,0,8246.6,51919
022_release_1_2,2026-12-24,385c637,full sign-off at 833 ps (release),18.5,0.0,6.3,0,0,8297.9,52830
022_release_1_2,2026-12-24,385c637,full sign-off at 909 ps (release; same build),94.5,0.0,6.3,0,0,8297.9,52830
023_eco1,2026-12-24,91b3308,full sign-off at 833 ps (release 1.2 rebuilt in the same run),18.5,0.0,6.3,0,0,8297.9,52830
023_eco1,2026-12-24,91b3308,full sign-off at 833 ps (release 1.3; ECO on release 1.2's routed block),18.5,0.0,6.3,0,0,8300.1,52841
023_eco1,2026-12-24,91b3308,full sign-off at 909 ps (release 1.3; same build),94.5,0.0,6.3,0,0,8300.1,52841
024_release_1_4,2026-12-24,864c9b6,routed (folded RTL with release 1.2's settings; flow timing),8.8,0.0,7.9,0,0,8225.1,51846
024_release_1_4,2026-12-24,f5824a7,routed (spare cells added; flow timing),7.0,0.0,8.2,0,0,8287.6,52222
024_release_1_4,2026-12-24,7beb765,routed (synthesis aimed at 909 ps; flow timing),12.6,0.0,8.3,0,0,8138.3,50682
024_release_1_4,2026-12-24,7beb765,routed (synthesis at 909 ps with a skew limit of 30 ps: deep tree; flow timing),5.3,0.0,6.9,0,0,8239.7,51941
024_release_1_4,2026-12-24,85062a0,routed (chains in bins of 5 ps; flow timing),15.3,0.0,6.8,0,0,8123.4,50556
024_release_1_4,2026-12-24,628786f,full sign-off at 833 ps (first release 1.4 build; power goal missed at 83.789 mW),20.3,0.0,6.6,0,0,8123.6,50560
024_release_1_4,2026-12-24,628786f,full sign-off at 909 ps (same build; power goal missed at 77.867 mW),96.3,0.0,6.6,0,0,8123.6,50560
024_release_1_4,2026-12-24,e50ea35,full sign-off at 833 ps (release 1.4; power goal missed at 83.705 mW),9.4,0.0,6.8,0,0,8108.9,50562
024_release_1_4,2026-12-24,e50ea35,full sign-off at 909 ps (release 1.4; same build; SIGNOFF PASS),85.4,0.0,6.8,0,0,8108.9,50562
025_release_1_5,2026-12-24,d460fc9,routed (fractional-drive cells freed from placement repair on; flow timing),4.9,0.0,7.9,0,0,7921.2,51395
025_release_1_5,2026-12-24,d460fc9,routed (tree stage variant: SRAM buffers on the root's output net; flow timing),5.3,0.0,7.7,0,0,7983.7,52132
025_release_1_5,2026-12-24,d460fc9,routed (tree stage variant: an SRAM root of their own on the clock port's net; flow timing),13.1,0.0,7.4,0,0,7992.4,52023
025_release_1_5,2026-12-24,d460fc9,routed (as the SRAM root variant with links to a later clock 10 um longer; flow timing),11.8,0.0,8.2,0,0,7979.6,51864
025_release_1_5,2026-12-24,cb6cbfc,routed (SRAM buffers on copies of the tapped tree buffers; flow timing),1.9,0.0,7.8,0,0,7930.6,51513
025_release_1_5,2026-12-24,d908ba8,full sign-off at 833 ps (release 1.5; SIGNOFF PASS),12.8,0.0,6.4,0,0,7930.6,51513
025_release_1_5,2026-12-24,d908ba8,full sign-off at 909 ps (release 1.5; same build; SIGNOFF PASS),88.8,0.0,6.4,0,0,7930.6,51513
026_release_1_6,2026-12-24,e6ba84f,ECO 2 change stages (working tree; metal only; use_spare without the tie net marked for routing; flow timing),1.9,0.0,7.8,0,0,7930.6,51513
026_release_1_6,2026-12-24,d2fa458,ECO 2 change stages (metal only; tie nets routed again; flow timing),1.9,0.0,7.8,0,0,7930.6,51513
026_release_1_6,2026-12-24,d2fa458,trial change adding a buffer (cells kind; flow timing),1.9,0.0,7.8,0,0,7930.7,51514
026_release_1_6,2026-12-24,7d11224,ECO 2 partial sign-off at 833 ps (12 layout and timing checks passed),12.8,0.0,6.4,0,0,7930.6,51513
026_release_1_6,2026-12-25,0aaa69f,full sign-off at 833 ps (release 1.5 rebuilt; SIGNOFF PASS),12.8,0.0,6.4,0,0,7930.6,51513
026_release_1_6,2026-12-25,0aaa69f,full sign-off at 909 ps (release 1.5 rebuilt; SIGNOFF PASS),88.8,0.0,6.4,0,0,7930.6,51513
026_release_1_6,2026-12-25,0aaa69f,full sign-off of ECO 2 at 833 ps (SIGNOFF FAIL on power; ir and goals; workload run not found),12.8,0.0,6.4,0,0,7930.6,51513
026_release_1_6,2026-12-25,0aaa69f,full sign-off of ECO 2 at 909 ps (SIGNOFF FAIL on power; ir and goals; workload run not found),88.8,0.0,6.4,0,0,7930.6,51513
026_release_1_6,2026-12-25,04fb324,full sign-off of ECO 2 at 833 ps (release 1.6; build of 0aaa69f; SIGNOFF PASS),12.8,0.0,6.4,0,0,7930.6,51513
026_release_1_6,2026-12-25,04fb324,full sign-off of ECO 2 at 909 ps (release 1.6; build of 0aaa69f; SIGNOFF PASS),88.8,0.0,6.4,0,0,7930.6,51513
027_release_1_7,2026-12-25,538a6e8,tree stage (unit gates; the builder's own leaves; stopped at 1032 tree buffers over the plan's 1000),,,,,,,
027_release_1_7,2026-12-25,ff2138a,routed (working tree before ff2138a; copies of every clock gate; slew aim 44 ps; 896 tree buffers; 2049 hold cells; flow timing),3.5,0.0,8.2,0,,,
027_release_1_7,2026-12-25,ff2138a,routed (copies of every clock gate; slew aim 48 ps; 641 tree buffers; full load 23.71 mW; flow timing),12.8,0.0,8.3,0,,,
027_release_1_7,2026-12-25,ff2138a,sign-off at 833 ps of that build (SIGNOFF FAIL on goals (power_mw 83.771) and record; layout overwritten during the run),21.3,0.0,6.5,0,,8063.9,
027_release_1_7,2026-12-25,187200e,routed (working tree before 187200e; copies of the unit gates only; SRAM taps below the root; 1956 hold cells; flow timing),5.2,0.0,7.6,0,,,
027_release_1_7,2026-12-25,187200e,routed (SRAM taps up to the root's output; 812 tree buffers; 1627 hold cells; flow timing),4.8,0.0,7.4,0,,,
027_release_1_7,2026-12-25,187200e,full sign-off at 833 ps (trial build outside git; SIGNOFF PASS),11.1,0.0,6.6,0,0,7910.3,51902
027_release_1_7,2026-12-25,b51fee6,full sign-off at 833 ps (release 1.7; SIGNOFF PASS),11.1,0.0,6.6,0,0,7910.3,51902
027_release_1_7,2026-12-25,b51fee6,full sign-off at 909 ps (release 1.7; same build; SIGNOFF PASS),87.1,0.0,6.6,0,0,7910.3,51902
028_crossing_width,2026-12-25,2e52975,full sign-off at 833 ps (lock copied again; SIGNOFF PASS),11.1,0.0,6.6,0,0,7910.3,51902
028_crossing_width,2026-12-25,2e52975,full sign-off at 909 ps (same build; SIGNOFF PASS),87.1,0.0,6.6,0,0,7910.3,51902
