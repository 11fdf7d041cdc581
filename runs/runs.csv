run,rtl,lanes,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
001-synthesis-lanes,first RTL snapshot,3,synthesis,,,,,,17720,135948,runs/001-synthesis-lanes.rst
001-synthesis-lanes,first RTL snapshot,4,synthesis,,,,,,20551,158482,runs/001-synthesis-lanes.rst
003-synthesis-snapshot2,second RTL snapshot,3,synthesis,,,,,,17465,133656,runs/001-synthesis-lanes.rst
004-placed-timing,third RTL snapshot,3,detailed placement,-188.2,-59290,-12.1,0.41% tiles (global placement),,19140 (start),141022,runs/004-placed-timing.rst
005-clock-tree,third RTL snapshot,3,clock tree + repair,-193.5,-113283,-97.9,,,,,runs/005-clock-tree.rst
006-ci-placement,commit cad7068 (lanes retimed),3,detailed placement (CI mode),-485.2,-330675,,,,34782 (design area),127215,runs/006-ci-placement.rst
007-standin-to-gds,stand-in outside the repository,-,GDS + views,+9.0,0,-9.8,0 (global route),0 (detailed route),2436 (start),17564,runs/007-standin-to-gds.rst
005-global-route,third RTL snapshot,3,global route (repair unfinished),,,,0 (every layer),,,,runs/005-clock-tree.rst
008-placed-retimed,commit 5dd269e (rebalanced),3,detailed placement,-57.3,-826.9,-14.2,0.194 (global placement),,19088 (placed),124805,runs/008-placed-retimed.rst
009-eco-standin,stand-in outside the repository,-,ECO round (267 hold buffers),-103.2,-1137,,,0 (detailed route),,17831,runs/009-eco-standin.rst
010-clock-tree,commit 5dd269e (rebalanced),3,clock tree + repair,0.0,0,+9.4,,,+0.9% (hold buffers),2370 hold buffers,runs/010-clock-tree.rst
011-global-route,commit 5dd269e (rebalanced),3,global route + repair,-5.1,-5.9,+10.0,0 (every layer),,+0.2% (hold buffers),676 hold buffers,runs/011-global-route.rst
012-full-pass,commit 5dd269e (frozen),3,detailed placement + setup repair,-2.4,-7.7,-13.8,,,18891 (placed),124774,runs/012-full-pass.rst
012-full-pass,commit 5dd269e (frozen),3,clock tree + repair,0.0,0,+8.7,,,+1.1% (hold buffers),5146 hold buffers,runs/012-full-pass.rst
012-full-pass,commit 5dd269e (frozen),3,global route + repair,-7.9,-7.9,+10.0,0 (every layer),,+0.1% (hold buffers),689 hold buffers,runs/012-full-pass.rst
013-routed,commit 5dd269e (frozen),3,detailed placement + setup repair,-2.4,-7.7,-13.8,,,18891 (placed),124774,runs/013-routed.rst
013-routed,commit 5dd269e (frozen),3,clock tree + repair,0.0,0,+8.6,,,+1.1% (hold buffers),5140 hold buffers,runs/013-routed.rst
013-routed,commit 5dd269e (frozen),3,global route + repair,+0.1,0,+10.0,0 (every layer),,+0.1% (hold buffers),660 hold buffers,runs/013-routed.rst
013-routed,commit 5dd269e (frozen),3,detailed route (stopped in pass 3),,,,,6997 markers after pass 2,,,runs/013-routed.rst
014-routed-gds,commit 5dd269e (frozen),3,detailed route (stopped after pass 5),,,,,1 marker after pass 5,36101 (SRAMs in),142139,runs/014-routed-gds.rst
014-routed-gds,commit 5dd269e (frozen),3,sign-off on the routed block (SS setup; FF hold),-15.7,-72.5,-1.8,,drc not ended,,,runs/014-routed-gds.rst
015-rebuild,commit 5dd269e (frozen),3,detailed placement + setup repair,-3.5,-10.0,-13.8,,,18594 (scan swap),124437,runs/015-rebuild.rst
015-rebuild,commit 5dd269e (frozen),3,clock tree + repair (SRAM feed chains),-9.0,-103.8,+8.8,,,,3750 hold buffers,runs/015-rebuild.rst
015-rebuild,commit 5dd269e (frozen),3,global route + repair,-31.2,,+10.0,0 (every layer),,,980 hold buffers,runs/015-rebuild.rst
015-rebuild,commit 5dd269e (frozen),3,detailed route (52 min),,,,,0 markers after pass 6,36017 (SRAMs in),,runs/015-rebuild.rst
015-rebuild,commit 5dd269e (frozen),3,sign-off on the routed block (SS setup; FF hold),-8.3,-50.6,-4.1,,drc passed (141 windows),,134564,runs/015-rebuild.rst
016-latency-proof,commit 5dd269e (frozen),3,testbench: sign-off design and bench passed; latency proof 8 cycles on every beat,,,,,,,,runs/016-latency-proof.rst
017-eco-round,commit 5dd269e (frozen),3,ECO round 1 (repair + full reroute),-3.9,-14.0,+6.3,,0 markers after pass 6,,892 cells added (886 hold buffers),runs/017-eco-round.rst
017-eco-round,commit 5dd269e (frozen),3,ECO round 2 (setup margin 10 ps + full reroute),0.0,0,+7.8,,0 markers after pass 6,,103 cells added (98 hold buffers),runs/017-eco-round.rst
017-eco-round,commit 5dd269e (frozen),3,sign-off on round 2 (slack met; electrical 10 SS pins; drc and lvs from the GDS stream),met,0,met,,drc failed (GDS stream),,135559,runs/017-eco-round.rst
018-clock-tree,commit 5dd269e (frozen),3,clock tree + repair (variant E: gate balancing),-2.0,,+9.6,,,,3214 hold buffers,runs/018-clock-tree.rst
018-clock-tree,commit 5dd269e (frozen),3,clock tree + repair (variant B: 30 um clusters + gate balancing),-0.6,,+9.3,,,,3085 hold buffers,runs/018-clock-tree.rst
019-rebuild,commit 5dd269e (frozen),3,clock tree + repair (gate balance + late leaves fed from higher up),0.0,0,+8.9,,,,3205 hold buffers,runs/019-rebuild.rst
019-rebuild,commit 5dd269e (frozen),3,global route + repair,-9.7,-28.6,+10.0,0,,,918 hold buffers,runs/019-rebuild.rst
019-rebuild,commit 5dd269e (frozen),3,detailed route,-6.0,-37.7,-12.2,,0 markers,,,runs/019-rebuild.rst
019-rebuild,commit 5dd269e (frozen),3,ECO round (3 clock pins + repair + full reroute),0.0,0,+7.2,,0 markers,,561 cells added (75 hold buffers),runs/019-rebuild.rst
019-rebuild,commit 5dd269e (frozen),3,sign-off (full run; every check passes),+3.4,0,+7.2,,0 (sign-off routing),20692,137284,runs/019-rebuild.rst
020-clock-split,commit 5dd269e (frozen),3,ECO round with late leaves fed from new branches (ECO_SPLIT_LIMIT=36; 2 groups + 3 clock pins + repair + full reroute),+6.5,0,-7.7,,0 markers,,644 cells added (78 hold buffers); clk skew 78.8 ps at SS,runs/020-clock-split.rst
021-clock-vt,commit 5dd269e (frozen),3,ECO round again on run 019's routed block (same routing) + clock flavour step (2 buffers; no wire changed),+2.0,0,+7.2,,0 markers,,561 cells added (75 hold buffers); clk skew 65.3 ps at SS,runs/021-clock-vt.rst
021-clock-vt,commit 5dd269e (frozen),3,sign-off (full run and --release; every check passes),+1.6,0,+7.2,,0 (sign-off routing),20692,137284,runs/021-clock-vt.rst
022-empty-folder,commit 5dd269e (frozen),3,make signoff from an empty build folder (synthesis to views; ECO round and clock flavour step as run 021),+2.0,0,+7.2,0,0 markers,,137284 cells; clk skew 65.3 ps at SS,runs/022-empty-folder.rst
022-empty-folder,commit 5dd269e (frozen),3,sign-off (make signoff run; --release and --record runs; every check passes),+1.6,0,+7.2,,0 (sign-off routing),20692,137284,runs/022-empty-folder.rst
023-ir-eco,commit 5dd269e (frozen),3,make views from an empty build folder (release 1.0 rebuilt; same markers and clock flavour swaps as run 022),+2.0,0,+7.2,0,0 markers,,137284 cells; clk skew 65.3 ps at SS,runs/023-ir-eco.rst
023-ir-eco,commit 5dd269e (frozen),3,sign-off of release 1.0 (full run; record passes),+1.6,0,+7.2,,0 (sign-off routing),20692,137284,runs/023-ir-eco.rst
023-ir-eco,commit 5dd269e (frozen),3,release 1.1 ECO stage (1334 supply stacks; no cell or signal wire changed; IR 1.59% VDD and 1.69% VSS from the feed points),+1.6,0,+7.2,,0 markers beside the stacks,20692,137284,runs/023-ir-eco.rst
024-release-2-0,commit dcdda83,3,make views from an empty build folder (release 2.0; ECO round; 1383 supply stacks),,,,0,0 markers,,125470 synthesized,runs/024-release-2-0.rst
024-release-2-0,commit dcdda83,3,sign-off timing checks on the routed block (all eight pass; full run not done),+6.3,0,+6.7,,,,,runs/024-release-2-0.rst
025-release-2-0-signoff,commit dcdda83 (block of run 024),3,record run on run 024's final block (figures written; SIGNOFF FAIL on drc alone),+6.2,0,+4.2,,52 M8 markers from the stacks (sign-off drc),20628,125464,runs/025-release-2-0-signoff.rst
025-release-2-0-signoff,commit dcdda83 (block of run 024),3,stacks stage redrawn (1723 stacks; IR 1.51% VDD and 1.46% VSS from the feed points),,,,,0 M8 markers on the whole block,,,runs/025-release-2-0-signoff.rst
025-release-2-0-signoff,commit dcdda83 (block of run 024),3,sign-off of release 2.0 (--release; SIGNOFF PASS; record within 2%),+6.2,0,+6.4,,0 (sign-off drc and routing),20628,125464,runs/025-release-2-0-signoff.rst
