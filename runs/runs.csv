stage,level,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synth,bis_view,fe6a3de,0.17,,,,,374885,11657,synthesis estimate (FLOW-040); 2048 registers; both SRAMs counted among the cells
gpl,bis_view,fe6a3de,,,,0.0992,,,12747,global placement and scan stitching; overflow is the placer's density overflow
place,bis_view,fe6a3de,0.841,0.000,0.581,,,418457,13368,slow corner with 5% OCV and wire estimates; ideal clocks with 4.6 ns planned camera insertion; utilization 57.7%
synth,odell_bis,fe6a3de,,,,,,588667,36007,top level alone; partitions as black boxes; 6666 registers
place,odell_bis,fe6a3de,1.154,0.000,,,,751483,43156,slow corner with 5% OCV and wire estimates; ideal clocks; paths across partition pins rest on the placed abstract (estimate)
