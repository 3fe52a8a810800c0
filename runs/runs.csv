run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
synth-w2,fmt_part,synthesis,0.457,0.000,,,,372380.5,,MERGE_WINDOW 2 trial: 11184 cells
synth-w3,fmt_part,synthesis,0.448,0.000,,,,416523.0,,MERGE_WINDOW 3 chosen: 14025 cells
synth-w4,fmt_part,synthesis,0.448,0.000,,,,459375.9,,MERGE_WINDOW 4 trial: 16642 cells
synth-w3,fmt_top,synthesis,1.076,0.000,,,,248146.5,,top alone: 5501 cells
place-1,fmt_part,detailed placement,0.555,0.000,-0.46,,,475648.6,59.1,ideal clocks; worst path rst_core_n recovery
place-1,fmt_top,detailed placement,0.795,0.000,-0.63,,,,50.7,ideal clocks on partition views; worst path loop-buffer SRAM read
route-1,fmt_part,detailed route,0.986,0.000,-0.650,0,0,,,first route; hold is an artefact of extraction not read back (runs/fmt_part-1-route.rst)
route-2,fmt_part,detailed route,0.787,0.000,0.260,0,0,296552.8,60.0,SPEF read back after extraction
route-3,fmt_part,detailed route,0.710,0.000,0.183,0,0,296552.8,60.0,chains end beside their scan_out pins
cts-1,fmt_top,clock tree,0.054,0.000,-0.058,,,,,AXI registers at 4.985 ns against core 3.3 ns (runs/fmt_top-1-clock-tree.rst)
route-1,fmt_top,detailed route,0.748,0.000,-0.890,0,0,,,divider tapped early; its lockup latch left on the old branch
route-2,fmt_top,detailed route,0.738,0.000,-0.307,0,0,,,ser_ hold; partitions 0.2 to 0.5 ns before the top mean (runs/fmt_top-2-partition-arrival.rst)
route-3,fmt_top,detailed route,0.728,0.000,0.092,0,0,,,partition clock pins trimmed to the top mean plus 0.45 ns
route-4,fmt_top,detailed route,0.810,0.000,0.074,0,0,,,partitions lifted four rows for the ser_ port buffers (runs/fmt_top-3-port-checks.rst)
eco-1,fmt_part,routed ECO,0.709,0.000,0.161,0,0,301301.1,60.6,hold repaired on extracted parasitics with 0.15 ns margin
eco-1,fmt_top,routed ECO,0.766,0.000,0.150,0,0,177733.2,51.0,hold repaired on extracted parasitics; AXI phase register tapped to the mean
eco-2,fmt_part,routed ECO,0.749,0.000,0.164,0,0,307667.8,60.8,resynthesized RTL (14539 cells); scan stitching moved to the start of 7_dplace
eco-2,fmt_top,routed ECO,0.899,0.000,0.151,0,0,,51.0,scan outputs held low outside shift by an AND with the test enable
eco-3,fmt_top,routed ECO,0.902,0.000,0.152,0,0,,51.0,divider tapped near 1.0 ns instead of 2.0 ns (runs/fmt_top-4-divider-tap.rst)
eco-4,fmt_top,routed ECO,0.929,0.000,0.156,0,0,182080.5,51.0,resynthesized top RTL (5490 cells)
signoff-1,fmt_part,signoff,0.686,0.000,0.058,0,0,296550.0,60.0,whole run on 10_route: layout and decks pass; the bench fails on the RTL
signoff-2,fmt_part,signoff,0.685,0.000,0.153,0,0,301300.0,60.6,whole run on 11_eco: hold margin up from 0.058 to 0.153 ns
signoff-3,fmt_part,signoff,0.714,0.000,0.151,0,0,307667.8,60.8,whole run after resynthesis (14537 cells): 24 checks pass; bench runs that fail on the RTL are pending (runs/fmt_part-2-signoff.rst)
signoff-1,fmt_top,signoff,0.714,0.000,0.107,0,0,179983.0,51.0,whole run OPEN; AXI registers 1.19 ns after the core mean (runs/fmt_top-4-divider-tap.rst)
signoff-2,fmt_top,signoff,0.879,0.000,0.133,0,0,,51.0,divider tapped at 1.0 ns; rtl failed on an RTL change after synthesis
signoff-4,fmt_part,signoff,0.714,0.000,0.151,0,0,307667.8,60.8,final whole run with --record: OPEN; mutants control 60% against 70% (pending)
signoff-4,fmt_top,signoff,0.682,0.000,0.135,0,0,182252.9,51.0,final whole run with --record: OPEN; 29 checks pass; levels open through the partition
irfix-1,fmt_top,routed ECO,0.725,0.000,0.139,0,0,,51.0,TopMetal2 pair over the port-buffer rows: own IR VDD 1.414% to 0.255% (runs/fmt_top-6-ir-grid.rst)
views-1,fmt_top,signoff (clocks and slack),0.651,0.000,0.109,,,,51.0,partition views written from each corner's sign-off parasitics: port skew 0.474 to 0.284 ns (runs/handoff-1-views.rst)
scan-1,fmt_part,signoff,0.849,0.000,0.161,0,0,,,timing checks only: shift mode with scan_en free timed and repaired in every stage (runs/fmt_top-7-scan-capture.rst)
scan-1,fmt_top,signoff,0.771,0.000,0.101,0,0,,,timing checks only: shift mode repaired; reset bypass on a kit mux; scan inputs idle in func (runs/fmt_top-7-scan-capture.rst)
grid-8,fmt_part,GDS with fill,0.714,0.000,0.152,,0,305884.3,60.5,TopMetal1 at 84 um a net; fill; DRC with density and extra rules passes; own IR 0.089% (runs/fmt_top-8-grid-density.rst)
grid-8,fmt_top,GDS with fill,0.660,0.000,0.119,,0,180726.9,51.0,TopMetal2 stripes 9 um (79.0% to 48.8% with fill); cell-free Activ region; DRC with density passes; own IR 0.568% / 0.586%
record-5,fmt_part,signoff,0.801,0.000,0.154,0,0,305989.5,60.6,whole run with --record on the filled layout: PASS (runs/signoff.csv)
record-5,fmt_top,signoff,0.641,0.000,0.150,0,0,184299.5,51.0,whole run with --record: failed levels (a stale pending row) and faults (the insertion entry); both fixed in 07f8f9d
release-1,fmt_part,signoff --release,0.801,0.000,0.154,0,0,305989.5,60.6,clean clone at 287e19e: faults failed; the IR fault's copy had no activity dumps (runs/release-1.0-signoff.rst)
release-2,fmt_part,signoff --release,0.801,0.000,0.154,0,0,305989.5,60.6,release 1.0 at 952bca6: SIGNOFF PASS
release-2,fmt_top,signoff --release,0.641,0.000,0.150,0,0,184299.5,51.0,release 1.0 at 952bca6: SIGNOFF PASS
eco-1,fmt_top_eco,12_eco,0.865,0.000,0.156,0,0,,,ECO stage on release 1.0.1's routed top at 0f8f65e: 3 gates and 10 nets; nominal extraction; router 4/2/0 violations
record-eco,fmt_top_eco,signoff,0.409,0.000,0.116,0,0,193814.2,,whole run with --record at 7132ad6: SIGNOFF PASS (runs/signoff.csv)
release-1.1,fmt_part,signoff --release,0.801,0.000,0.154,0,0,305989.5,60.6,release 1.1 at 0c838df: SIGNOFF PASS
release-1.1,fmt_top,signoff --release,0.409,0.000,0.116,0,0,193788.8,,release 1.1 at 0c838df (release 1.0.1's top): SIGNOFF PASS
release-1.1,fmt_top_eco,signoff --release,0.409,0.000,0.116,0,0,193814.2,,release 1.1 at 0c838df (the ECO): SIGNOFF PASS; 3 cells added; 11 nets rerouted
eco2-1,fmt_top_eco2,13_eco,0.865,0.000,0.156,0,0,,,ECO stage on release 1.1's routed top at 9b6459f: 1 gate and 5 nets; nominal extraction; router 1/0/0 violations
record-eco2,fmt_top_eco2,signoff,0.409,0.000,0.116,0,0,193823.3,,whole run with --record at 100057c: SIGNOFF PASS (runs/signoff.csv)
release-1.2,fmt_part,signoff --release,0.801,0.000,0.154,0,0,305989.5,60.6,release 1.2 at 770d6ef: SIGNOFF PASS
release-1.2,fmt_top,signoff --release,0.409,0.000,0.116,0,0,193788.8,,release 1.2 at 770d6ef (release 1.0.1's top): SIGNOFF PASS
release-1.2,fmt_top_eco,signoff --release,0.409,0.000,0.116,0,0,193814.2,,release 1.2 at 770d6ef (release 1.1's top): SIGNOFF PASS
release-1.2,fmt_top_eco2,signoff --release,0.409,0.000,0.116,0,0,193823.3,,release 1.2 at 770d6ef (release 1.2's top): SIGNOFF PASS; 1 cell added; 6 nets rerouted
