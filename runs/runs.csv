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
