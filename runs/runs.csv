run,commit,digit_bits,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
01_first_synthesis,b7c1851,4,synthesis,87278,23788,,7,,,,,quick synthesis of the first full top at 1000 ps (RVT only)
01_first_synthesis,919b308,4,synthesis,84961,,,18,,,,,after registering the adder operands
02_first_placement,b907f18,2,detail_place,72288,10050.65,55.8,-90.3,-178.8,0.8,,,flow synthesis; worst paths rst_n to pt_ready and bk_valid through the reset bypass
04_first_route,eb60027,2,final,85379,12100.4,56.8,34.0,0,12.0,3,0,flow synthesis 73021 cells; slack from the sign-off slack check; overflow in gcell edges over the layer reserve; DRC from the sign-off check
05_whole_signoff,2e8e6e2,2,signoff,85379,12100.4,56.8,34.0,0,12.0,3,0,whole sign-off FAIL on crossings only; crossings listed and passed alone
05_whole_signoff,39c5c3f,2,signoff,85379,12100.4,56.8,34.0,0,12.0,3,0,whole sign-off PASS (29 checks); own checks pass
05_whole_signoff,992aa09,2,signoff,85379,12100.4,56.8,34.0,0,12.0,3,0,make signoff from a fresh clone: PASS (28 checks; lock not applicable there); own checks pass
