run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
synth_first,synthesis,,,,,,,20367a2,"47,689 cells, 10,616 registers; first full RTL"
synth_lane_cut,synthesis,,,,,,,c4324fb,"38,019 cells, 10,247 registers; lane pointers behind clock gates"
place_first,6_resize,-1.156,-2.29,,,,,fb9bde7,"only the two lockup links fail; functional worst +0.90 ns"
place_lockup,6_resize,1.01,0.00,,,,,1f9c0e9,"lockup latches at the flops they feed; shift worst +19.1 ns"
