run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
synth-w2,fmt_part,synthesis,0.457,0.000,,,,372380.5,,MERGE_WINDOW 2 trial: 11184 cells
synth-w3,fmt_part,synthesis,0.448,0.000,,,,416523.0,,MERGE_WINDOW 3 chosen: 14025 cells
synth-w4,fmt_part,synthesis,0.448,0.000,,,,459375.9,,MERGE_WINDOW 4 trial: 16642 cells
synth-w3,fmt_top,synthesis,1.076,0.000,,,,248146.5,,top alone: 5501 cells
place-1,fmt_part,detailed placement,0.555,0.000,-0.46,,,475648.6,59.1,ideal clocks; worst path rst_core_n recovery
place-1,fmt_top,detailed placement,0.795,0.000,-0.63,,,,50.7,ideal clocks on partition views; worst path loop-buffer SRAM read
