run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,46735e3,synthesis,,,,,,10674.2,first synthesis at MARKER_BITS 64: 52034 cells
002,46735e3,synthesis,,,,,,10364.5,MARKER_BITS sweep; 63 gives 49583 cells
003a,46735e3,placement,14.9 (core),0,,,,,ideal clocks; overflow check worst
003b,9c1e44c,placement,152.8 (core),0,,,,11511,ideal clocks; overflow check registered
004,bd991b3+,routed,102.1 (core; SS),0,-8.4 (core; FF),0,0,,clock core insertion 350.8 ps and skew 80.5 ps
005,aba729b,GDS and whole sign-off run,-223 (shift reset bound; func setup met),,-63 (shift; func FF -8.0),0,0,9152.6,24 checks pass; ir slack clocks electrical record open
006,232007f to 5c219d7,GDS and whole sign-off run (recorded),61.5 (func SS),0,-65.5 (shift input ports; func FF +0.3),0,0,9126.4,SIGNOFF OPEN: 26 pass; shift hold and one slew open; IR 1.85%; core tree 312.1 ps and 61.0 ps
007,8fb29d4 (clean clone),GDS and whole sign-off run by make signoff (recorded),66.0 (func SS),0,-1.4 (shift SS; func FF +3.6),0,0,9203.2,SIGNOFF FAIL: 22 pass; 3 nets open after the ECO; shift hold 7 endpoints at most -1.4 ps; slew met
008,d1e70f2 (clean clone),GDS and whole sign-off run by make signoff (recorded),57.0 (func SS),0,-2.1 (shift FF; func FF +2.6),0,0,9271.8,SIGNOFF FAIL: 26 pass; slack only: shift hold at FF 4 endpoints at most -2.1 ps; opens closed; views checked
009,c155cdc (clean clone),GDS and whole sign-off run by make signoff (recorded),53.2 (func SS),0,6.4 (shift FF; func FF +6.6),0,0,9367.9,SIGNOFF PASS: 27 pass; shift hold closed; pending empty; ECO detailed route 117 min
010,2fa60f3 (run 009's build),release bars on run 009's build (signoff run --release),53.2 (func SS),0,6.4 (shift FF; func FF +6.6),0,0,9367.9,SIGNOFF FAIL: 28 pass; exceptions failed only because shift.sdc was edited during the run; lock judged and passed; faults N/A
011,f9c3b99 to 745481b (own folder),routing and ECO shift round; ECO func round interrupted,-44.6 (func SS; routed),-201.1,3.1 (shift FF after ECO; func FF -0.8),0,0,,NOT SIGNED: tree-stage shift repair 6269 cells; ft_in setup -44.6 ps; core skew 93.9 ps; ECO func DR DRT-1231 then machine shut down
012,11b0230 (clean clone),whole run by make signoff; stopped after the ECO func round (234 router violations),51.3 (func SS; routed),0,1.4 (func FF routed; shift FF -11.8 before ECO),0,234,,NOT SIGNED: core skew 58.6 ps; tree-stage shift repair 3124 cells; ECO DR DRT-1231 then 234 violations after 64 iterations; sign-off not run
013,17745a1 (run 012 build copied),ECO func round again on run 012 route; changed nets only; stopped during whole-route fallback,,,,0,79,,NOT SIGNED: DRT-1231 again at iteration 2 of try 1; try 2 left 79 violations (clock roots vs supply rails); fallback route cut off; no timing after
014,54d5cce (clean clone; brought from 3d97570 while routing),whole run by make signoff (recorded) and release bars on its build,51.3 (func SS),0,3.2 (func and shift FF),0,0,9350.6,SIGNOFF FAIL: 28 pass; electrical port_buffers (scan_en drives six flops directly); ECO DR with frozen nets 309 nets 30.3 min 0 violations; release bars in the run clone: same verdicts; 7 of 8 faults caught in their logs; scan_in_crossed and verdict line not reached at the stop
015,0881ec6 (clean clone; release 1.0),whole run by make signoff (recorded) and release bars on its build,19.0 (func SS),0,3.1 (func FF; shift FF +3.6),0,0,9197.3,SIGNOFF PASS: 29 pass (make signoff) and 30 pass under --release; faults 8 of 8; ECO DR with frozen nets 446 nets 29.7 min 0 violations; release 1.0
016,41d244e (clean clone; tree stage and global route only),hold cells at their causes: run 015 rebuilt to the tree stage; trials A (adb8060) and B to the tree stage; B to global route,54.6 (func SS at global route),0,15.6 (func FF at global route; shift FF +11.0 at the tree stage),0,,,NOT SIGNED: no detailed route; hold cells 6547 through global route (run 015: 10369 at the tree stage and 10978 at global route); trial A shift port exception failed the early run (port_hold)
017,aa2ec12 (clean clone; flow inputs of 84795e3; release 1.1),tree-stage trials C and D on run 016 flow; whole run by make signoff (recorded) and release bars on its build,56.0 (func SS),0,7.9 (func FF; shift FF +9.1),0,0,8859.8,SIGNOFF PASS (make signoff: 29 pass); hold cells 4598 (run 015: 11089); chain order by clock leaf; SRAM write clocks one stage ahead; release bars: SIGNOFF PASS 30 pass, faults 8 of 8; release 1.1
018a,37eace6 (clean clone beside the project; grid with an HB4xp67_R hold pass and threshold recovery),global route; stopped in its detailed route,4.9 (func SS at global route),0,16.0 (func FF at global route),0,,,NOT SIGNED: HB4xp67_R hold cells from the tree stage's func session plus a shift-session hold cell took ft_in[2] to +4.9 ps; trial G (a0adbc2; grid alone) at global route: +57.9 ps; hold +16.0 ps; overflow 0
018,4737a70 (clean clone beside the project; release 1.2),whole run by make signoff (recorded) and release bars on its build,65.6 (func SS),0,12.1 (func FF; shift FF +9.1),0,0,8865.5,SIGNOFF PASS (make signoff: 29 pass); block's own IR drop VDD 0.56% VSS 0.72% (run 017: 1.77% 1.84%); power 132.6 mW; hold cells 4654; SLVT 2.32%; M7 straps every 2.7 um a rail; threshold recovery 5424 SLVT to LVT and 8736 LVT to RVT; release bars: SIGNOFF PASS 30 pass, faults 8 of 8; release 1.2
019a,4392700 (ECO stage alone on run 019's routed database before the post-route ECO),ECO 1 stage (trial),,,,,0,,ECO 1 sized before the run: 20 cells added; 5 removed; 91 nets routed again; detailed route 0 violations; goals of signoff/aralia_foht_eco1.toml set from it
019,374234c (clean clone beside the project; release 1.2 rebuilt from 3ec22ab then ECO 1 on it; release 1.3),whole run by make signoff (recorded) for release 1.2 and ECO 1 and release bars on ECO 1's build,66.4 (func SS),0,12.1 (func FF; shift FF +9.1),0,0,8867.0,SIGNOFF PASS (make signoff: aralia_foht 29 pass with figures equal to run 018; aralia_foht_eco1 30 pass); ECO 1: RPF clears at the second of two good checks; 20 cells added; 5 removed; 0 moved; 94 nets rerouted; power 132.6 mW; IR VDD 0.56% VSS 0.72%; hold cells 4654; release 1.3
020a,0288f20 (clean clone beside the project; placement trial in a clone of its own),spare and read gate trial at placement; whole run stopped at the recovery stage,5.4 (func SS after the post-route ECO),0,10.2 (func FF),0,,,NOT SIGNED: ft_in paths with four hold cells and 100 ps of hold to spare; trial 020a: ci-flow; check-floorplan; early; structure; equiv; rtl; crossings pass
020b,b6d0460 (same clone; from the hold trim stage),whole run by make signoff (recorded),63.5 (func SS),0,8.2 (func FF; shift FF +8.1),0,0,8970.9,SIGNOFF FAIL: electrical (two port buffers moved to RVT; 0.330 ns slew); power 110.4 mW; window 123.7 mW; own clock report fails two SRAM wclk slews at TT
020c,c8e1ea5 (same clone; from the recovery stage),whole run by make signoff (recorded),63.5 (func SS),0,8.2 (func FF; shift FF +8.1),0,0,8970.9,SIGNOFF FAIL: 28 pass; faults 1 of 2 (sram_flipped lost its fault after a stray make rewrote the stage hashes); own checks stopped at scan-shift; release bars not run; IR VDD 0.45% VSS 0.71%
021a,0bbaed6 then b803816 (clean clone beside the project),whole run by make signoff (recorded) with write clock buffers; stopped at the hold trim stage,44.9 (clk_core SS after detailed route),0,-16.1 (func FF after the post-route ECO),0,1074,,NOT SIGNED: the post-route ECO's route kept 1074 violations at the west edge after a whole route from its guides; write clock buffers and the second ECO round reverted
021,4ddbc21 (same clone; from the tree stage),whole run by make signoff (recorded) and release bars on the same build,63.5 (func SS),0,8.2 (func FF; shift FF +8.1),0,0,8970.9,make signoff SIGNOFF PASS (29 pass); release bars FAIL: faults (clock_leaf_downsized not judgeable while the clock report fails; slvt_buffers stopped on the dont_touch spares; lef_clock_use started before the views); own clock report fails 2 SRAM wclk slews (84.0; 63.0 ps); power 110.4 mW; window 123.7 mW; IR VDD 0.45% VSS 0.71%; V6.M7.AUX.2 0
022a,a26c6d8 (clean clone beside the project),make signoff from synthesis; stopped in the post-route ECO's func round,19.0 (clk_core SS after detailed route),0,-7.8 (shift FF before the post-route shift round),0,1048,,NOT BUILT: the frozen ECO route left 1048 violations (699 within 12 um of the west edge) after 256 of 290 new shift hold cells went into that strip
022b,2da3795 (same clone; from the tree stage's shift session),new ECO cells moved 12 um from the west edge; stopped,,,,0,3291,,NOT BUILT: 1190 violations at the first try's stop and 3291 after the second try's first iteration
022c,41c0326 (same clone),shift hold in the west strip by hold cell flavor; stopped,,,,,,,NOT BUILT: swaps also took the scan clock's delay cells; endpoints below 9 ps rose from 290 to 1225
022d,6e81aac (same clone),swaps before the incremental global route; stopped,,,,,,,NOT BUILT: the same rise (290 to 1182)
022e,39f34fb (same clone),only the repairs' hold cells swapped; stopped,,,9.0 (shift FF after the shift round),0,235,,NOT BUILT: 510 swaps and 29 new cells; func round 235 violations (none in the strip; 15 on the member 0 root net after its tree buffers were sized)
022f,726f9bb (same clone),the func round sizes no clock driver; stopped at the hold trim stage,,,9.0 (shift FF after the shift round),0,213,,NOT BUILT: func round's second try left 213 violations on 132 nets and the whole route from the guides 213; hold trim: no hold cell qualified
023,dbe3b7f (clean clone; stages to the tree stage from 4b0208f),post-route ECO routed one try a session; stopped at the threshold recovery,78.2 (func SS after the hold trim),0.0,8.9 (func FF after the hold trim),0,0,,NOT BUILT: ECO route try 1 stopped on DRT-1231 and try 2 was clean; hold trim took out 50 cells and routed clean; the threshold recovery crashed in the timer twice (signal 11; then an assertion and signal 6)
024,e8c6b8b (run 023 build; stages to the hold trim from dbe3b7f),sign-off; release bars,66.2 (func SS),0.0,8.6 (func FF),0,0,8945.2,SIGNOFF PASS (29 checks): threshold recovery mended and run; own clock report fails on three SRAM write clock pins (81.8 80.7 70.7 ps at TT); VSS drop 1.03% over the 1.0% block share; release bars failed faults (clock_leaf_downsized an error while the clock report fails)
025,bda06fc (runs 023 and 024 build; stages to the threshold recovery from dbe3b7f and e8c6b8b),sign-off; release bars,57.7 (func SS),0.0,8.7 (shift FF),0,0,8945.2,SIGNOFF PASS (29 checks) with the 1.0% IR share as limit: grid ECO (edge straps and 0.1 um SRAM grid halo) on release 1.5's recovered database; 3053 nets laid again with a clean first try; block drop VDD 0.49% VSS 0.63% (run 024 1.03% fails the same check); own clock report fails on three SRAM write clock pins (81.7 80.7 71.2 ps at TT)
026,ee86eff (clean clone of 70c87ef with the tree stage of ee86eff; ten threads),sign-off; release bars,58.9 (func SS),0.0,7.9 (shift FF),0,0,8938.0,SIGNOFF PASS (29 checks) and every own check: write clock buffer per SRAM at the tree stage; write clock pins at most 42.4 ps at TT (were 81.7 80.7 71.2); make signoff exit 0; release bars failed faults (clock_leaf_downsized not caught: clk_core skew 69.1 ps with the fault)
