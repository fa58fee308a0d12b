run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
001,lag_partition,6_final,0.109,0.0,0.087,0,0,146581,4fd8818,partition routed by the first flow; top views written from it
002,motril_acs,3_3_place_gp,-1.55,-17.06,-0.53,-,-,292897,2d44891,register fences seeded; gpl regions diverged with blockages present; integrator add worst
003,motril_acs,3_3_place_gp,-7.90,-400.36,-0.54,-,-,312467,2d44891,correction unit guided east; region spread over SRAM column; guide dropped
004,motril_acs,3_3_place_gp,-4.64,-186.65,-0.47,-,-,-,2d44891,integrator guides with routability mode; +577% inflation spread the correction unit
005,motril_acs,3_place,-5.07,-59.16,-0.51,-,-,326457,2d44891,routability off; guides removed before legalization; correction unit logic depth with the area adder map
006,motril_acs,3_place,-2.63,-45.55,-0.53,-,-,370356,bdcbb3c,speed recipe; WNS without the ro_ready to banks_done RTL path -0.10
007,motril_acs,3_place,-0.48,-1.11,-0.51,-,-,372527,bdcbb3c,correction registers its done pulse; tie padding crashed legalization and was dropped at placement
008,motril_acs,4_cts,0.14,0.0,0.10,-,-,-,bdcbb3c,trees rooted at clock muxes and gates; gated branches 2 ns late; grt stopped at DRT-0073 on u_digitizer/clk_ref
009,motril_acs,5_1_grt,-,-,-,35548,-,-,4ab8a29,digitizer LEF obstruction at wide-metal spacing fixes DRT-0073; grt stopped unconverged; overflow is a lower bound (report cut at 20000 gcells) and lies mostly over macros
010,motril_acs,5_1_grt,-,-,-,-,-,-,4ab8a29,grt probes: lower layer adjustments and half met5 grid leave overflow over macros unchanged; floorplan and placement change needed
011,motril_acs,5_1_grt,-,-,-,72328,-,-,4ab8a29,grt probes with net groups removed: 68885 without SRAM nets; 12939 without correction-internal nets; 7685 without any correction net (rest over SRAM strips)
012,motril_acs,5_1_grt probe,0.03,0.0,0.10,28930,-,-,2385674,correction unit guided to the east end (floorplan with 150 um column gaps not committed on its own); integrators below bank A; port 0 wires cross bank A
013,motril_acs,5_1_grt probe,-,-,-,91574,-,-,-,integrators between the banks; 1114 placement buffers pushed out of the correction band; fence off the site grid
014,motril_acs,5_1_grt,-0.45,-,0.10,13004,-,-,41df397,placement met; grt stalled near 13000 in the correction band (71% cell density around the Van Vleck tables)
015,motril_acs,5_1_grt,0.05,0.0,0.10,1186,-,-,34cd6b4,band 654 um wide at density 0.45; placement probe 377; entry-gate clock trees on met3+ with NDR stalled grt at 16000; met2 clocks without NDR 1186
016,motril_acs,6_final,-1.24,-8.69,-2.22,0,0,429313,83053a4,first routed top; grid of the macros unconnected (PSM-0069); figures from sign-off without grid and decks; hold is capture and shift mode
017,lag_partition,6_final,0.109,0.0,0.087,0,0,146440,83053a4,partition rebuilt from a clean build folder; sign-off figures equal run 001
018,motril_acs,6_final,-7.11,-63.93,-1.30,0,0,444712,5b3db23,whole sign-off: FAIL (electrical, levels) and open (slack, clocks); functional setup +0.313 and hold +0.072; WNS and TNS are shift mode at ss
019,motril_acs,6_final probe,-6.85,-61.67,-0.47,0,0,-,1e62543,capture-mode hold repair after the tree in a session of its own; capture hold met at ss; final report stopped on two unconnected hold buffers (PSM-0069); step taken back out
020,motril_acs,4_cts probe,-,-,-,-,-,-,81f4e06,clock taps on the built tree swung the groups between -1.6 and +2.6 ns; trunks of their own converged within 0.2 ns
021,motril_acs,6_final,-0.31,-,-0.72,0,0,428440,81f4e06,clock trunks and repair in every mode; clocks on met3 (met2 left 54 overflow); sign-off could not read the netlist (nets named like cells)
022,motril_acs,6_final eco,-0.38,-,-0.44,0,0,431695,bdfc75c,first ECO: functional mode closed; test-mode hold and recovery open; insertion 7.30 ns flat at ss; 5 antenna nets
023,motril_acs,6_final eco,-0.24,-,-0.16,0,0,436876,31813d2,ECO with the kit extraction: hold met at ss in every mode; recovery -0.24; 1 antenna net; insertion 7.26 ns flat at ss; frozen passes
024,motril_acs,6_final eco,0.212,-,-0.755,0,0,440075,3dfaf78,correlator clock in groups with trunks; register port clock by its pins; recovery met; global route converged on the sixth tree step; ECO clock pin buffers left hold and port skew open; insertion 6.44 ns flat at ss
025,motril_acs,6_final eco,0.218,-,0.036,0,0,440764,8c531fb,ECO clock-pin buffers grouped within 150 um: setup hold and recovery met in every mode and corner; clock-pin slew met; port skew 0.65/1.77 ns; 32 slew pins; insertion 6.02 ns flat at ss; partition pins 0.188 ns at ff
026,motril_acs,6_final eco,0.049,-,0.005,0,0,443004,29878f9,ECO structure step (registers under their pins; clock pins to near leaves; partition pins at ff) then repair; release build; setup and hold met; port skew 0.534/1.361 ns; 29 clock pins over 150 ps at tt; 1 slew pin; 3 antenna nets; flat shift setup -0.302 ns at ss
027,motril_acs,6_final eco,-0.155,-,-1.630,0,0,443567,3c95a6a,ECO last step on run 026's repaired top: clock-pin slew at tt and slew at ss met; scan_en chain (flat shift setup +0.275 ns); 1 antenna net; a late clock-pin buffer fed from a trunk clocked three capture registers 2.16 ns early (port skew 2.16 ns; hold -1.63 ns; partition pins 0.144 ns at ff)
029,motril_acs,eco_fix routing,-,-,-,-,-,-,86701e6,ECO last step with the arrival window and hold floor (delay cells for word_state[0]) on run 026's repaired top; first try stopped in a one-violation routing tail (iteration 49 over 35 min); second try with 40-iteration calls holds the same met1 spacing violation; stopped at session end, no result
030,motril_acs,eco_fix routing,-,-,-,-,-,-,9ddda97,repair step without antenna rounds (58 min against 229; same routing; 110 violations left) then the last step: first routing clean in 31 iterations; 57 antenna violations after it; second routing held 1 violation; stopped at session end, no result
031,motril_acs,6_final eco,0.254,-,0.216,0,1,443569,05859c2,ECO last step with the arrival window and hold floor on run 026's repaired top; routing in capped calls with the nets at a remaining violation routed anew; the router kept 1 met1 spacing violation that sign-off's DRC and routing check do not find; antenna 0; port skew 0.415/1.411 ns; hold +0.004 ns at ff; flat timing met in every mode; with pending emptied (0dc54cf) SIGNOFF PASS with the release bars, 33 checks
032,motril_acs,eco_fix routing,-,-,-,-,-,-,05859c2,committed path: repair step without antenna rounds (9ddda97) then the last step with capped routing calls; first routing clean in 31 iterations; 57 antenna violations; round 1 (38 diodes; 21 buffers; 1 driver moved) routing held 1 violation through three calls at landing; no result
033,motril_acs,6_final eco,0.139,-,0.289,0,0,440704,546f93c,register port mend (851892c) from an empty build folder; ECO structure step with the port cells fanned out from the reg_* pins (99109dc; routed clean in 7 iterations) and named routing caps (ec3391d); repair routed clean in 17 iterations; last step again with twins beside the leaf and slow data pins from 1.2 ns (4a34c00) after a first sign-off failed crossings clocks and electrical; ECO 59 minutes; SIGNOFF PASS 32 checks (recorded); hold +0.027 ns at ff; port skew 0.435/0.875 ns; own checks pass but four-state on the final netlists (scan_out[4:6] unknown in functional mode)
034,lag_partition,probe detailed routing,-,-,-,-,0,-,60fac35,probe of the last step on the routed partition: 60 diodes; taking off the wires that cross the new cells gave 589 violations at iteration 0 against 230 and the same four iterations (232 s against 200 s); reverted in fdd633e
035,motril_acs,6_final eco,0.317,-,0.061,0,0,440402,bb80b52,register port reset-term mend (1d63e75) from synthesis; first sign-off FAIL (antenna 1 net; clocks 20 pins up to 268 ps at tt; electrical 1.76 ns at reg_rdata[8] SCE); last step with taps and far-buffer twins (714c8e5) and stale diodes off (bb80b52); SIGNOFF PASS 32 (--record) and 33 (--release); four-state own check still fails (scan_out[4:6])
036,motril_acs,6_final eco,0.290,-,0.096,0,0,440525,112d6ac,scan_out ports gated with test_mode in the ECO structure step from run 035 routed top; first try (67fef18: gates beside the ports) failed electrical (reg_ack 1.87 ns; two antenna driver moves left 1.69 and 1.79 ns on their inputs) crossings frozen record; gates beside the port drivers and output ports split halfway (112d6ac); ECO 90 minutes at 8 threads; SIGNOFF PASS 32 (--record) and 33 (--release); own checks all pass with the tracer through the gates (eb7a36b); four-state 0 errors
