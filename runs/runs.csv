stage,level,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth,bis_view,fe6a3de,0.17,,,,,374885,11657,synthesis estimate (FLOW-040); 2048 registers; both SRAMs counted among the cells
gpl,bis_view,fe6a3de,,,,0.0992,,,12747,global placement and scan stitching; overflow is the placer's density overflow
place,bis_view,fe6a3de,0.841,0.000,0.581,,,418457,13368,slow corner with 5% OCV and wire estimates; ideal clocks with 4.6 ns planned camera insertion; utilization 57.7%
synth,odell_bis,fe6a3de,,,,,,588667,36007,top level alone; partitions as black boxes; 6666 registers
place,odell_bis,fe6a3de,1.154,0.000,,,,751483,43156,slow corner with 5% OCV and wire estimates; ideal clocks; paths across partition pins rest on the placed abstract (estimate)
cts,bis_view,992482a,1.762,0.000,0.101,,,436148,13805,slow and fast corners in both modes with wire estimates; trees 2.04-2.09 ns (core) and 1.01-1.04 ns (camera) by the tree builder; uncommitted RTL with u_flush_sync
grt,bis_view,992482a,1.645,0.000,0.100,1,,436805,13892,global routes; overflow is tracks over capacity after repair
route,bis_view,992482a,1.570,0.000,0.049,,0,436805,13892,flow's own extraction with the kit's nominal rules scaled 1.12 and 0.88; 24827 fill cells; one ring within a net
signoff,bis_view,992482a,2.005,0.000,0.064,,0,436804,13890,whole sign-off in 7 min 13 s: 27 passed; gatesim failed on the top's reset_sync assertion from a random start
place,bis_view,992482a,1.854,0.000,0.465,,,425865,13139,slow and fast hold left to the tree at the SRAM inputs; port buffers on every port; uncommitted RTL with u_flush_sync
place,odell_bis,f6e0193,1.233,0.000,,,,705976,39519,routed partition views; tie nets without buffer trees; ideal clocks
cts,odell_bis,f6e0193,1.427,0.000,0.100,,,,,func and shift at slow and fast; SRAM clocks 0.44 to 0.53 ns ahead of the mean; core_clk top flops 3.29 to 3.56 ns late arrival after extraction
grt,odell_bis,f6e0193,1.153,0.000,0.097,1232,,,,global routes after repair; overflow in tracks over the adjusted capacity on 271 edges; 467 diodes at the partitions
route,odell_bis,f6e0193,1.388,0.000,0.059,,0,737917,42375,extracted with capacitance x1.12 slow and x0.88 fast; sign-off slack 1.441 setup and 0.064 hold; IR 0.10%
check_flat_func,flat,992482a,0.632,0.000,0.078,,,,,routed views of both levels with extracted parasitics; setup at the slow corner and hold at the fast one; 5% OCV; see runs/2026-12-23-project-checks.rst
check_flat_shift,flat,992482a,14.381,0.000,-0.907,,,,,routed views; hold misses at 118 endpoints (slow) and 190 (fast): partition registers get scan_clk about 1.7 ns before the top's
check_flat_func,flat,992482a,0.119,0.000,-0.694,,,,,placed views with placement estimates and ideal clocks (estimate); hold misses at the SRAM inputs before the clock tree
bench,odell_bis,992482a,,,,,,,,11 runs pass; mutants 26 of 30 and 20 of 20 in control; coverage 99.1% lines and 98.6% branches; uncommitted RTL of view and top
bench,bis_view,992482a,,,,,,,,same 11 runs through the top; mutants 29 of 30 and 20 of 20 in control; coverage 99.7% lines and 99.2% branches; gatesim 22 of 22 from random starts
check_flat_func,flat,b054edf,0.938,0.000,0.061,,,,,routed views of both levels with extracted parasitics; setup at the slow corner and hold at the fast one; 5% OCV
check_flat_shift,flat,b054edf,12.706,0.000,0.043,,,,,routed views; hold +0.197 at the slow corner and +0.043 at the fast one
place,bis_view,b054edf,1.319,0.000,0.690,,,419018,13368,committed RTL placed again with the present flow scripts as the reference for the RTL timing changes; see runs/2026-12-23-rtl-timing-reset-safety.rst
place,odell_bis,b054edf,1.235,0.000,0.713,,,704983,39454,committed RTL with SEAM_SHIFTS 4 on its own placed abstract (estimate); worst path the u_strip3 read; reference for the RTL timing changes
synth,bis_view,b054edf,0.19,,,,,380156,11517,synthesis estimate (FLOW-040) of the uncommitted RTL timing and reset-crossing changes; 2237 registers
place,bis_view,b054edf,1.990,0.000,0.739,,,427072,13240,uncommitted RTL timing and reset-crossing changes; longest path 6.06 ns; utilization 57.7%; datapath reset 786 loads
place,odell_bis,b054edf,1.018,0.000,0.732,,,722772,39867,uncommitted RTL timing and reset-crossing changes on the new placed abstract (estimate); worst path the u_strip2 read; worst without an SRAM +1.150 in the bank arbiter
signoff,bis_view,d951656,2.110,0.000,0.055,0,0,767217,14010,whole sign-off SIGNOFF PASS both modes slow/typ/fast; 0 DRC 0 LVS
signoff,odell_bis,cff3a29,1.444,0.000,0.061,0,0,5547756,43263,whole sign-off SIGNOFF OPEN: only constrained endpoints/shift (scan_out) listed
signoff_timing,odell_bis,cadc449+,1.037,0.000,0.086,,,,,partition views with both modes' arcs; timing groups only; electrical failed (329 SCE pins over the slew limit behind the scan_en buffer chain) and constrained failed (scan_clk unclocked in func); see runs/2026-12-23-closure-signoff.rst
signoff_timing,odell_bis,cadc449+,1.258,0.000,0.090,,,,,scan_en tree repaired at every stage and scan_clk held at 0 in func; timing groups pass; pending row removed
signoff,bis_view,a3ac565,2.110,0.000,0.055,,0,767217,14010,trial make signoff from a fresh clone: SIGNOFF PASS; its checks timed the placed views (fixed in d6a8ed8)
signoff,odell_bis,a3ac565,1.258,0.000,0.090,,0,5532109,41549,trial make signoff from a fresh clone: SIGNOFF PASS
signoff,bis_view,51d497b,2.110,0.000,0.055,,0,767217,14010,clean make signoff from a fresh clone: SIGNOFF PASS, 29 checks; see runs/2026-12-23-closure-signoff.rst
signoff,odell_bis,51d497b,1.258,0.000,0.090,,0,5532109,41549,clean make signoff: SIGNOFF PASS, 30 checks; shift setup +11.127 and hold +0.090; 54 min 46 s with the partition
check_flat_func,flat,51d497b,0.938,0.000,0.061,,,,,clean make signoff: routed views of both levels, setup at the slow corner and hold at the fast one
check_flat_shift,flat,51d497b,15.797,0.000,0.043,,,,,clean make signoff: worst hold inside a partition (SRAM input); between the levels at least +0.188 at the fast corner
signoff,bis_view,0d1e4d4,2.110,0.000,0.055,,0,767217,14010,final clean make signoff from a fresh clone: SIGNOFF PASS, 29 checks; figures equal to 51d497b's
signoff,odell_bis,0d1e4d4,1.258,0.000,0.090,,0,5532109,41549,final clean make signoff: SIGNOFF PASS, 30 checks; 50 min 48 s with the partition and the checks
check_flat_func,flat,0d1e4d4,1.039,0.000,0.043,,,,,final clean make signoff: parasitics read once (the 51d497b figures counted partition wires twice)
check_flat_shift,flat,0d1e4d4,15.797,0.000,0.043,,,,,final clean make signoff: unchanged by the parasitics fix
eco,odell_bis,d1a3f61,1.038,0.000,0.085,,0,,41626,release 1.1 clean run: make eco on release 1.0's routed top; flow slack with extracted wires; 123 cells added 46 removed 0 moved
signoff,bis_view,d1a3f61,2.110,0.000,0.055,,0,767217,14010,release 1.1 clean make signoff: SIGNOFF PASS 29 checks; --release SIGNOFF PASS 30; hand-off views equal to release 1.0's
signoff,odell_bis,d1a3f61,1.258,0.000,0.090,,0,5532109,41626,release 1.1 clean make signoff: SIGNOFF PASS 31 checks with frozen; 144 min 41 s with the partition and the checks
check_flat_func,flat,d1a3f61,1.039,0.000,0.043,,,,,release 1.1 clean make signoff: equal to release 1.0
check_flat_shift,flat,d1a3f61,15.797,0.000,0.043,,,,,release 1.1 clean make signoff: equal to release 1.0
route,odell_bis,c321fc2,1.485,0.000,0.057,,0,763467,43773,release 1.2 clean make signoff: top flow's final stage with extracted wires; 98 spare islands; ten scan chains of 1553 or 1554 flops
signoff,bis_view,c321fc2,2.047,0.000,0.058,,0,767217,14481,release 1.2 clean make signoff: SIGNOFF PASS 29 checks; --release SIGNOFF PASS 30; 32 spare islands
signoff,odell_bis,c321fc2,1.516,0.000,0.066,,0,5532109,43773,release 1.2 clean make signoff: SIGNOFF PASS 30 checks; 118 min 48 s with the partition and the checks; DRC 5503 s
check_flat_func,flat,c321fc2,1.489,0.000,0.046,,,,,release 1.2 clean make signoff
check_flat_shift,flat,c321fc2,12.836,0.000,0.046,,,,,release 1.2 clean make signoff: worst setup into a lockup latch behind a partition
eco,odell_bis,8c3df5e,1.485,0.000,0.057,,0,763873,43773,release 1.3 clean make signoff: metal-only ECO of release 1.2's routed top on 12 spares; 0 cells added removed resized or moved; 14 nets rewired and 12 added
signoff,bis_view,8c3df5e,2.047,0.000,0.058,,0,767217,14481,release 1.3 clean make signoff: SIGNOFF PASS 29 checks; --release SIGNOFF PASS 30; equal to release 1.2
signoff,odell_bis,8c3df5e,1.516,0.000,0.066,,0,5532109,43773,release 1.3 clean make signoff: SIGNOFF PASS 31 checks with frozen; 117 min 20 s with the partition and the checks; DRC 4568 s
check_flat_func,flat,8c3df5e,1.489,0.000,0.046,,,,,release 1.3 clean make signoff: equal to release 1.2
check_flat_shift,flat,8c3df5e,12.836,0.000,0.046,,,,,release 1.3 clean make signoff: equal to release 1.2
eco,odell_bis,ee9c630,1.485,0.000,0.057,,0,763873,43773,release 1.4 clean make signoff: metal-only ECO of release 1.3's routed top on 1 spare inverter; 0 cells added removed resized or moved; 4 nets rewired and 1 added
signoff,bis_view,ee9c630,2.047,0.000,0.058,,0,767217,14481,release 1.4 clean make signoff: SIGNOFF PASS 29 checks; --release SIGNOFF PASS 30; equal to release 1.3
signoff,odell_bis,ee9c630,1.516,0.000,0.066,,0,5532109,43773,release 1.4 clean make signoff: SIGNOFF PASS 31 checks with frozen against release 1.3; 146 min 33 s with the partition and the checks; DRC 5039 s
check_flat_func,flat,ee9c630,1.489,0.000,0.046,,,,,release 1.4 clean make signoff: equal to release 1.3
check_flat_shift,flat,ee9c630,12.836,0.000,0.046,,,,,release 1.4 clean make signoff: equal to release 1.3
route,bis_view,5633cd6,1.698,0.000,0.024,,0,,,layout try for release 1.5: flow's final report at the slow corner; scan_en tree of 320 buffers; four tie-low cells an island
route,odell_bis,5633cd6,1.403,0.000,0.004,,0,770489,43967,layout try for release 1.5: flow's final report; hold is shift at the fast corner; scan_en tree of 943 buffers with the port buffer
signoff_partial,odell_bis,5633cd6,1.436,0.000,0.039,,,,,layout try for release 1.5: slack electrical clocks PASS on a copy of the configuration reading build/odell_bis/final without frozen
check_flat_func,flat,5633cd6,1.403,0.000,0.024,,,,,layout try for release 1.5
check_flat_shift,flat,5633cd6,15.158,0.000,0.000,,,,,layout try for release 1.5: hold +0.000 at the output FIFO's write pointer into its first synchronizer stage
signoff,bis_view,1816b75,1.815,0.000,0.073,,0,767217,11589,release 1.5 clean run: SIGNOFF PASS 29; power 12.07 mW at the workload
signoff,odell_bis,1816b75,1.431,0.000,0.056,,0,5532109,32634,release 1.5 clean run: SIGNOFF OPEN 29 passed, mutants open (25 of 30); power 92.69 mW with the partitions (estimate); DRC 5391 s
check_flat_func,flat,1816b75,1.227,0.000,0.051,,,,,release 1.5 clean run; 123 clock gate enables at +2.136 setup and +0.323 hold
check_flat_shift,flat,1816b75,14.617,0.000,0.043,,,,,release 1.5 clean run
signoff,bis_view,ea4eb50,1.815,0.000,0.073,,0,767217,11589,release 1.6 clean run: SIGNOFF PASS 29; power 12.07 mW; coverage 99.55/97.06 with 14 exclusions; mutants 30/30 and 20/20
signoff,odell_bis,ea4eb50,1.431,0.000,0.056,,0,5532109,32634,release 1.6 clean run: SIGNOFF PASS 30; mutants 26 of 30 and 19 of 20; power 92.69 mW with the partitions (estimate); DRC 5499 s
check_flat_func,flat,ea4eb50,1.227,0.000,0.051,,,,,release 1.6 clean run; 123 clock gate enables at +2.136 setup and +0.323 hold; 15553 of 15787 register clock pins clocked
check_flat_shift,flat,ea4eb50,14.619,0.000,0.039,,,,,release 1.6 clean run; 15561 of 15787 register clock pins clocked, the rest spare flops
signoff_timing,bis_view_138,8f77cc8,0.411,0.000,0.073,,,,,grade 138 study on release 1.6's layout: --only timing of signoff/bis_view_138.toml; SIGNOFF PARTIAL 8 passed
signoff_timing,odell_bis_138,8f77cc8,-0.115,-0.234,0.056,,,,,grade 138 study on release 1.6's layout: --only timing of signoff/odell_bis_138.toml; 3 endpoints miss (cfg_valid to cfg_rx spare word); partition views of release 1.6 (estimate)
check_flat_func_138,flat,bbc8367,-0.196,-1.670,0.051,,,,,grade 138 study on release 1.6's layout: make check-flat-timing-138; 11 endpoints miss at the top (host inputs 3, top internal 7, strip bank read 1)
signoff,bis_view,e391aa5,1.815,0.000,0.073,,0,767217,11589,release 1.7 clean run: SIGNOFF PASS 29; release bar 30; power 12.07 mW; coverage 99.55/97.06; mutants 30/30 and 20/20 (grade 138 the same)
signoff,odell_bis,e391aa5,1.431,0.000,0.056,,0,5532109,32634,release 1.7 clean run: SIGNOFF PASS 30; release bar 31; mutants 27 of 30 and 19 of 20 (grade 138 the same); power 92.69 mW with the partitions (estimate); DRC 6079 s
check_flat_func,flat,e391aa5,1.227,0.000,0.051,,,,,release 1.7 clean run; layout equal to release 1.6
check_flat_shift,flat,e391aa5,14.619,0.000,0.039,,,,,release 1.7 clean run; layout equal to release 1.6
signoff,bis_view,a08d8a1,1.986,0.000,0.091,,0,767217,11733,release 1.8 clean run: SIGNOFF PASS 29; power 12.22 mW; coverage 99.57/97.18; mutants 29 of 30 and 18 of 20 (survivors 27 110 111)
signoff,odell_bis,a08d8a1,1.343,0.000,0.038,,0,5532109,32763,release 1.8 clean run: SIGNOFF PASS 30; mutants 27 of 30 and 19 of 20 (survivors 6 10 16 100 proved); power 91.96 mW with the partitions (estimate); DRC 2539 s
check_flat_func,flat,a08d8a1,1.244,0.000,0.036,,,,,release 1.8 clean run; both levels laid out again
check_flat_shift,flat,a08d8a1,13.341,0.000,0.036,,,,,release 1.8 clean run; both levels laid out again
signoff_timing,bis_view_138,a08d8a1,0.582,0.000,0.091,,,,,grade 138 study on release 1.8's layout: --only timing of signoff/bis_view_138.toml; SIGNOFF PARTIAL 8 passed
signoff_timing,odell_bis_138,a08d8a1,-0.137,-0.291,0.038,,,,,grade 138 study on release 1.8's layout: --only timing of signoff/odell_bis_138.toml; 6 endpoints miss (strip_ready to strip_valid worst); partition views of release 1.8 (estimate)
check_flat_func_138,flat,a08d8a1,-0.234,-0.900,0.036,,,,,grade 138 study on release 1.8's layout: make check-flat-timing-138; 7 endpoints miss (host input 1; top internal 5; strip bank read 1)
