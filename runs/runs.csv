run,date,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,cells,area (um2)
r01-tile-synthesis,2026-12-21,tile,synthesis,-36 (estimate),,,,,45603,6127.4
r02-tile-placement,2026-12-21,tile,placement,23.6,0.0,-11.9 (ideal clock),,,49993,7276.4
r03-tile-synthesis-high-effort,2026-12-21,tile,synthesis,2 (estimate),,,,,43489,6029.6
r04-tile-placement,2026-12-21,tile,placement,22.1,0.0,-22.7 (ideal clock),,,47548,7223.3
r04-top-synthesis,2026-12-21,top,synthesis,-18 (estimate),,,,,39258,
r04-top-placement,2026-12-21,top,placement,-138.7,-9821.7,30.1 (ideal clock),,,48297,9228.4
r05-top-placement-scan-budget,2026-12-21,top,placement,25.3,0.0,24.3 (ideal clock),,,45044,8738.3
r06-tile-synthesis,2026-12-21,tile,synthesis,5 (estimate),,,,,37426,4911.3
r06-tile-placement,2026-12-21,tile,placement,22.8,0.0,-9.0 (ideal clock),,,40400,5739.9
r06-top-synthesis,2026-12-21,top,synthesis,4 (estimate),,,,,35835,6756.0
r06-top-placement,2026-12-21,top,placement,27.7,0.0,25.4 (ideal clock),,,44474,8685.6
r07-tile-synthesis,2026-12-21,tile,synthesis,2 (estimate),,,,,36285,4839.6
r07-tile-placement,2026-12-21,tile,placement,46.9,0.0,-6.8 (ideal clock),,,39054,5729.3
r07-top-synthesis,2026-12-21,top,synthesis,1 (estimate),,,,,36054,6766.6
r07-top-placement,2026-12-21,top,placement,60.2,0.0,26.9 (ideal clock),,,45234,8752.2
r09-tile-synthesis,2026-12-21,tile,synthesis,2 (estimate),,,,,32960,4514.0
r09-tile-placement,2026-12-21,tile,placement,24.0,0.0,-6.9 (ideal clock),,,35746,5372.2
r09-top-synthesis,2026-12-21,top,synthesis,3 (estimate),,,,,36378,6861.1
r09-top-placement,2026-12-21,top,placement,32.6,0.0,23.1 (ideal clock),,,44995,8807.4
r10-tile-cts,2026-12-21,tile,clock tree,8.7,0.0,5.7,,,37717,5650.8
r10-top-cts,2026-12-21,top,clock tree,-15.6 (test_mode to hrdata; core clock +9.4),-161.6,6.6,,,49950,9368.2
r12-first-signoff,2026-12-21,top,sign-off (routed),63.2,,-1.2 (FF),,0,301692 (all levels),
r13-tile-route,2026-12-21,tile,sign-off (routed),27.5 (SS),0.0,7.3 (FF),0,0,38695,5742.4
r13-top-route,2026-12-21,top,sign-off (routed),63.2 (SS),0.0,2.2 (FF),0,0,53442,9795.2
r15-tile-placement,2026-12-21,tile,placement,40.9,0.0,-16.7 (ideal clock),,,35973,5437.6
r15-tile-route,2026-12-21,tile,sign-off (routed),27.8 (SS),0.0,7.9 (FF),0,0,39057,5765.0
r16-top-route,2026-12-21,top,routed (flow),25.3,0.0,-9.7 (before ECO),0,0,50726,9608.8
r16-top-signoff,2026-12-21,top,sign-off (routed),37.5 (SS),0.0,3.1 (FF),0,0,50890,9620.9
r17-tile-signoff,2026-12-21,tile,sign-off (make signoff; clean checkout),27.8 (SS),0.0,7.9 (FF),0,0,39057,5765.0
r17-top-signoff,2026-12-21,top,sign-off (make signoff; clean checkout),37.5 (SS),0.0,3.1 (FF),0,0,50890,9620.9
r18-top-grid,2026-12-22,top,sign-off power and drop (routed),35.4 (SS),0.0,5.1 (FF),0,0,52601,9714.2
r19-top-tree,2026-12-22,top,sign-off slack and routing (routed),35.1 (SS),0.0,7.05 (FF),0,0,,
r21-tile-signoff,2026-12-22,tile,sign-off (routed),27.8 (SS),0.0,7.9 (FF),0,0,39057,5765.0
r21-top-signoff,2026-12-22,top,sign-off (routed),44.4 (SS),0.0,8.3 (FF),0,0,51812,9730.8
r22-top-corridor,2026-12-22,top,final (routed; the flow's extraction),27.7 (SS),0.0,7.1 (FF),0,0,51219,9572.9
r22-top-record,2026-12-22,top,sign-off record (routed),42.2 (SS),0.0,7.05 (FF),0,0,51219,9572.9
r22-tile-release,2026-12-22,tile,sign-off with release bars (make signoff; clean checkout),27.8 (SS),0.0,7.85 (FF),0,0,39057,5765.0
r22-top-release,2026-12-22,top,sign-off with release bars (make signoff; clean checkout),42.2 (SS),0.0,7.05 (FF),0,0,51219,9572.9
r23-top-eco,2026-12-22,top,functional ECO on release 1.0's final top (the flow's extraction),27.7 (SS),0.0,7.1 (FF),0,0,51378,9584.6
r23-top-eco-record,2026-12-22,top,sign-off record of the ECO (routed),42.2 (SS),0.0,7.05 (FF),0,0,51378,9584.6
r24-tile-release,2026-12-22,tile,sign-off with release bars (release 1.1; make signoff; clean checkout),27.8 (SS),0.0,7.85 (FF),0,0,39057,5765.0
r24-top-release,2026-12-22,top,sign-off of the ECO with release bars (release 1.1; make signoff; clean checkout),42.2 (SS),0.0,7.05 (FF),0,0,51378,9584.6
r25-tile-800,2026-12-23,tile,release 1.1's final tile timed at 800 ps (sign-off's extraction),-81.2 (SS),-38158,7.85 (FF),0,0,39057,5765.0
r25-top-800,2026-12-23,top,release 1.1's final top timed at 800 ps (sign-off's extraction),-66.8 (SS),-10638,7.05 (FF),0,0,51378,9584.6
r26-tile-g125-record,2026-12-23,tile,sign-off record of the 1.25 GHz grade (800 ps),18.2 (SS),0.0,5.37 (FF),0,0,39655,5826.0
r26-top-g125-record,2026-12-23,top,sign-off record of the 1.25 GHz grade (800 ps),17.8 (SS),0.0,7.06 (FF),0,0,52019,9853.4
r27-tile-release,2026-12-23,tile,sign-off of the 1.25 GHz grade with release bars (release 1.2; make signoff-g125; clean checkout),18.2 (SS),0.0,5.37 (FF),0,0,39655,5826.0
r27-top-release,2026-12-23,top,sign-off of the 1.25 GHz grade with release bars (release 1.2; make signoff-g125; clean checkout),17.8 (SS),0.0,7.06 (FF),0,0,52019,9853.4
r29-tile-release,2026-12-23,tile,sign-off with release bars (release 1.3; make signoff-grades; clean checkout),27.8 (SS),0.0,7.85 (FF),0,0,39057,5765.0
r29-top-release,2026-12-23,top,sign-off of the reset ECO's top at 909 ps with release bars (release 1.3; make signoff-grades; clean checkout),42.2 (SS),0.0,7.05 (FF),0,0,51381,9585.1
r29-tile-g125-release,2026-12-23,tile,sign-off of the 1.25 GHz grade with release bars (release 1.3; make signoff-grades; clean checkout),18.2 (SS),0.0,5.37 (FF),0,0,39655,5826.0
r29-top-g125-release,2026-12-23,top,sign-off of the reset ECO's top at 800 ps with release bars (release 1.3; make signoff-grades; clean checkout),17.8 (SS),0.0,7.06 (FF),0,0,52022,9853.9
r30-tile-release,2026-12-24,tile,sign-off with release bars (release 1.3; make signoff-grades; clean checkout of f96c080),27.8 (SS),0.0,7.85 (FF),0,0,39057,5765.0
r30-top-release,2026-12-24,top,sign-off of the reset ECO's top at 909 ps with release bars (release 1.3; make signoff-grades; clean checkout of f96c080),42.2 (SS),0.0,7.05 (FF),0,0,51381,9585.1
r30-tile-g125-release,2026-12-24,tile,sign-off of the 1.25 GHz grade with release bars (release 1.3; make signoff-grades; clean checkout of f96c080),18.2 (SS),0.0,5.37 (FF),0,0,39655,5826.0
r30-top-g125-release,2026-12-24,top,sign-off of the reset ECO's top at 800 ps with release bars (release 1.3; make signoff-grades; clean checkout of f96c080),17.8 (SS),0.0,7.06 (FF),0,0,52022,9853.9
