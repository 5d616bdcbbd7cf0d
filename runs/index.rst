Runs
====

Each row is one run of the flow or of the bench. Slack is the worst setup
(WNS) and hold slack over the slow and fast corners, with ideal clocks before
the clock tree and estimated wires before extraction. Area is
the standard-cell area without the macros. Records of the runs that decided
something are beside this file.

.. list-table::
   :header-rows: 1
   :widths: 6 20 12 9 9 9 9 8 10 8

   * - Run
     - What
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 001a
     - First synthesis, depth 8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 8,614
     - 001
   * - 001b
     - Second synthesis, depth 10
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9,111
     - 001
   * - 002a
     - Placement, SLVT in synthesis
     - placement
     - 0
     - 0
     - 
     - 
     - 
     - 
     - 002
   * - 002b
     - Placement, SLVT left out of synthesis
     - placement
     - +25.7
     - 0
     - +6.3
     - 
     - 
     - 9,657
     - 002
   * - 003
     - Bench and mutants on the RTL
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 003
   * - 004
     - Flow checks on bad inputs, CI on a fresh clone
     - placement
     - +25.7
     - 0
     - +6.3
     - 
     - 
     - 9,657
     - 004
   * - 005
     - Clock tree trials on the placement of 004
     - clock tree
     - -1.9
     - -1.9
     - +1.1
     - 
     - 
     - 
     - 005
   * - 006a
     - Placement at the frozen RTL
     - placement
     - +28.4
     - 0
     - +8.4
     - 
     - 
     - 9,708
     - 006
   * - 006b
     - Clock tree and its repair
     - clock tree
     - -0.5
     - -0.5
     - +0.5
     - 
     - 
     - 
     - 006
   * - 006c
     - Global route and its repair
     - global route
     - +1.9
     - 0
     - +5.0
     - 0
     - 
     - 
     - 006
   * - 006d
     - Detailed route, stopped in the third pass (4,317 after the second)
     - detailed route
     - 
     - 
     - 
     - 0
     - 4,317
     - 
     - 006
   * - 006e
     - Global route with M2 and M3 capacity cut, trial
     - global route
     - 
     - 
     - 
     - 0
     - 
     - 
     - 006
   * - 007a
     - Global route with M2 and M3 capacity cut
     - global route
     - +0.4
     - 0
     - +5.0
     - 0
     - 
     - 
     - 007
   * - 007b
     - Detailed route, first pass, 14 threads
     - detailed route
     - 
     - 
     - 
     - 0
     - 19,495
     - 
     - 007
   * - 008a
     - Clean rebuild to global route
     - global route
     - +0.4
     - 0
     - +5.0
     - 0
     - 
     - 
     - 008
   * - 008b
     - Detailed route, 44 markers left on the trunk nets, stopped in pass 9
     - detailed route
     - 
     - 
     - 
     - 0
     - 44
     - 
     - 008
   * - 009a
     - Clock tree, trunk at double spacing
     - clock tree
     - +3.2
     - 0
     - +4.8
     - 
     - 
     - 
     - 009
   * - 009b
     - Global route
     - global route
     - +0.6
     - 0
     - +5.0
     - 0
     - 
     - 
     - 009
   * - 009c
     - Detailed route, fill, GDS and the whole sign-off run, func mode (shift in the record)
     - sign-off
     - -0.03
     - -0.03
     - -5.5
     - 0
     - 127
     - 10,559
     - 009
   * - 009d
     - Slack check with the shift mode's constant resets
     - sign-off, slack only
     - -0.03
     - -0.03
     - -5.5
     - 
     - 
     - 
     - 009
   * - 010a
     - Placement, link select in the tile and one-carry pack lanes
     - placement
     - +10.8
     - 0
     - +8.6
     - 
     - 
     - 9,570
     - 010
   * - 010b
     - Placement, as 010a with the write-back reserve in the flow mode
     - placement
     - +15.7
     - 0
     - +7.9
     - 
     - 
     - 9,578
     - 010
   * - 011a
     - Placement of commit adf6f33: layered grid, scan chains by clock branch, EX5 link
     - placement
     - +5.2
     - 0
     - +9.5
     - 
     - 
     - 9,635
     - 011
   * - 011b
     - Clock tree with 15 ps hold and 10 ps setup margin (1,646 hold buffers)
     - clock tree
     - +10.1
     - 0
     - +14.8
     - 
     - 
     - 
     - 011
   * - 011c
     - Global route
     - global route
     - +9.1
     - 0
     - +15.0
     - 0
     - 
     - 
     - 011
   * - 011d
     - Detailed route, 0 violations after pass 8
     - detailed route
     - +19.3
     - 0
     - -2.9
     - 0
     - 0
     - 
     - 011
   * - 011e
     - Revision A RTL to placement, for the EX5 reserve
     - placement
     - +1.7
     - 0
     - 
     - 
     - 
     - 
     - 011
   * - 011f
     - Fix stage: 1 hold buffer, 2 nets routed alone
     - fix
     - 
     - 
     - 
     - 
     - 0
     - 
     - 011
   * - 011g
     - Whole sign-off run on the fixed database (electrical: one slew pin)
     - sign-off
     - +23.1
     - 0
     - +8.6
     - 0
     - 0
     - 10,263
     - 011
   * - 012a
     - Fix stage with the wires copied into the routed database (slew repaired)
     - fix
     - +20.3
     - 0
     - +7.1
     - 
     - 
     - 
     - 012
   * - 012b
     - Sign-off of 012a (routing: 4 markers against held nets)
     - sign-off
     - +23.1
     - 0
     - +8.6
     - 0
     - 0
     - 10,264
     - 012
   * - 012c
     - Fix stage with the router's check and a second round
     - fix
     - +20.3
     - 0
     - +7.1
     - 
     - 
     - 
     - 012
   * - 012d
     - Sign-off of 012c: SIGNOFF PASS
     - sign-off
     - +23.1
     - 0
     - +8.6
     - 0
     - 0
     - 10,264
     - 012
   * - 012e
     - ECO A on 012c: 100 cells, slack of the patch before routing; routing left 2 markers after 4 rounds
     - ECO route
     - +107.9
     - 
     - +117.3
     - 
     - 2
     - 
     - 012
   * - 012f
     - Release check of 012c (signoff run --release): SIGNOFF PASS
     - sign-off
     - +23.1
     - 0
     - +8.6
     - 0
     - 0
     - 10,264
     - 012
   * - 012g
     - make ci on a machine otherwise idle: 9 of 9 steps in 1,100 s
     - CI
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 013a
     - Clean build of 8db4a11 from an empty folder (make signoff REVISIONS=): identical to 011 up to the tree; detailed routing killed by the out-of-memory killer in pass 4
     - route
     - 
     - 
     - 
     - 
     - 2,059 at the kill
     - 
     - 013
   * - 014a
     - Fix stage of 7f5e7be on run 011's base: same result as 012a
     - fix
     - +20.3
     - 0
     - +7.1
     - 
     - 
     - 
     - 014
   * - 014b
     - ECO A on 014a: 100 cells added, 0 moved; routing converged in round 5; fix stage found nothing
     - ECO route
     - +23.1
     - 0
     - +7.1
     - 
     - 0
     - 
     - 014
   * - 014c
     - First sign-off of revision A: every check passes but record (no row for the revision yet)
     - sign-off
     - +23.1
     - 
     - +8.7
     - 
     - 0
     - 10,274
     - 014
   * - 014d
     - ECO B on 014b: 120 cells added, 0 moved, but no bus port of the patch connected (79 nets); routing stopped
     - ECO route
     - 
     - 
     - 
     - 
     - 
     - 
     - 014
   * - 014e
     - Trial, not a build: ECO A's routing with obstructions over checked markers (branch eco-route-keepout): same markers as 014b for four rounds
     - ECO route
     - 
     - 
     - 
     - 
     - 
     - 
     - 014
   * - 014f
     - Sign-off of revision A with --record: SIGNOFF PASS, 28 passed
     - sign-off
     - +23.1
     - 0
     - +8.7
     - 
     - 0
     - 10,274
     - 014
   * - 015
     - The base from an empty build folder (commit a53056b); databases identical to run 011's to global route; lost in detailed routing pass 1 when the machine was restarted
     - detailed route
     - 
     - 
     - 
     - 0
     - 
     - 
     - 017
   * - 016a
     - Trial of flow/eco_b.tcl on run 014's revision A, each placed flag excluded as a scan neighbour: 150 cells added, 0 moved; not routed
     - ECO placement
     - +134.2
     - 
     - +3.6
     - 
     - 
     - 
     - 016
   * - 016b
     - signoff run --release on run 014's revision A: passed through the gate-level bench, stopped before drc; no verdict
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 016
   * - 017a
     - The base from an empty build folder (commit 412afb5, new machine): databases identical to run 011's through detailed routing (3 h 39 min)
     - final report
     - +19.3
     - 0
     - -2.9
     - 0
     - 0
     - 
     - 017
   * - 017b
     - Fix stage of 017a: 7 slew buffers, 1 hold buffer, two rounds, as in run 012
     - fix
     - +20.3
     - 0
     - +7.1
     - 
     - 
     - 
     - 017
   * - 017c
     - Sign-off of 017b inside make signoff: SIGNOFF PASS, 28 passed (lock not applicable from the clone); own checks pass
     - sign-off
     - +23.1
     - 0
     - +8.6
     - 0
     - 0
     - 10,264
     - 017
   * - 018a
     - Release attempt: make signoff on run 017's kept base stages; the command refused --release with --record, so the sign-off runs went by hand
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 018
   * - 018b
     - Base, signoff run --release on the fixed database: SIGNOFF PASS, 28 passed; own checks pass
     - sign-off
     - +23.1
     - 0
     - +8.6
     - 0
     - 0
     - 10,264
     - 018
   * - 018c
     - Revision A with the current ECO scripts: 100 cells added, 0 moved; routing rounds 11, 13, 1, 1, 0 markers; fix stage changed nothing
     - ECO
     - 
     - 
     - 
     - 
     - 
     - 10,274
     - 018
   * - 018d
     - Revision A, signoff run --release from its patched copy: SIGNOFF PASS, 29 passed; own checks pass; views in 658 s
     - sign-off
     - +23.1
     - 0
     - +8.7
     - 
     - 0
     - 10,274
     - 018
   * - 018e
     - Revision B: 150 cells added, 0 moved; routing of 242 nets not converged after 5 rounds (27, 6, 5, 8 markers against held nets)
     - ECO
     - 
     - 
     - 
     - 
     - 8
     - 
     - 018
   * - 018f
     - Probe, not a build: ECO B's nets routed with every other net as an ordinary routed net; the router's first pass covers the whole tile (30% in about 20 min, 1,028 violations); stopped
     - probe
     - 
     - 
     - 
     - 
     - 
     - 
     - 018
   * - 019
     - Router's check of the fix stage's tiles on the base after detailed routing and after the fix stage, and on revision A: 281 and 167 markers, all at the check's worker edges, none left when the gcell grid moves
     - check
     - 
     - 
     - 
     - 
     - 
     - 
     - 019
   * - 020a
     - Probe, not a build: ECO B's touched nets routed with every other net an ordinary routed net without guides; first pass 66 min at 29.8 GB, 3,022 violations; stopped in the second pass
     - probe
     - 
     - 
     - 
     - 
     - 
     - 
     - 020
   * - 020b
     - Probe, not a build: as 020a with only the 26,303 nets within 3 um of the touched nets' guides ordinary; first pass 44 min at 27.6 GB, 2,287 violations; stopped in the second pass
     - probe
     - 
     - 
     - 
     - 
     - 
     - 
     - 020
   * - 020c
     - ECO B's routing rounds of flow/eco_route.tcl on run 018's patched database: router's check 23 markers on touched and held nets after round 3, 2 after round 5, 1 after round 6 (the same M2 corner spacing box each time, never reported by the routing session); not built
     - ECO route
     - 
     - 
     - 
     - 
     - 
     - 
     - 020
   * - 021
     - Reading of runs 017 and 018: where the time of a release run goes (about 10.5 h in all, 3 h 39 min of it the base's detailed routing); nothing run
     - analysis
     - 
     - 
     - 
     - 
     - 
     - 
     - 021
   * - 022a
     - The base of run 017 rebuilt from an empty folder on a new machine: databases equal to run 017's through the clock tree and after detailed routing; detailed route 1 h 18 min against 3 h 39 min; fixed base +20.3 ps setup and +7.1 ps hold (flow's report), as run 017; not signed off in this run
     - fix
     - +20.3
     - 0
     - +7.1
     - 0
     - 0
     - 
     - 022
   * - 022b
     - As 022a with one site of cell padding in global and detailed placement: pass 0 21,283 violations (22,233 unpadded), detailed route 57 min 30 s, fixed base +27.1 ps setup and +2.8 ps hold (flow's report), EX5 reserve 133.6 ps; not signed off
     - fix
     - +27.1
     - 0
     - +2.8
     - 0
     - 0
     - 
     - 022
   * - 023
     - Mutant 94 (reset term of the control clock gate): ``make mutant-proof`` proves by k-induction that the mutant's control clock domain matches the RTL after a core reset of three cycles (28 s); the same proof fails with a counterexample for a one-cycle reset; the full-tile induction did not finish in 40 min and is not claimed
     - formal
     - 
     - 
     - 
     - 
     - 
     - 
     - 023
   * - 024a
     - ``make signoff FLOW_THREADS=12 ECO_THREADS=8 THREADS=5`` from a fresh clone and an empty build folder (commit c3db2c8 for every file read): base and revision A built and SIGNOFF PASS (29 and 30 passed), own checks pass; revision B's routing stopped after six rounds with one marker; 3 h 47 min, exit 2
     - sign-off
     - +23.1
     - 0
     - +8.6
     - 0
     - 0
     - 10,264
     - 024
   * - 024b
     - ``signoff run signoff/alu_tile.toml --release`` on 024a's fixed base: SIGNOFF PASS, 29 passed, 27 min
     - sign-off
     - +23.1
     - 0
     - +8.6
     - 0
     - 0
     - 10,264
     - 024
   * - 024c
     - ``signoff run signoff/alu_tile_eco_a.toml --release`` on 024a's revision A, from a patched copy of its own: SIGNOFF PASS, 30 passed, 25 min
     - sign-off
     - +23.1
     - 0
     - +8.7
     - 0
     - 0
     - 10,274
     - 024
   * - 024d
     - ``make check-regrid`` on 024a's base (x 20 to 40, y 100 to 120 um): 10 markers, all at worker edges; with an M2 wire across the box, 43 of 53 kept, every short (24) kept; on the flow's gcd example 5 dropped, every short (8) kept
     - check
     - 
     - 
     - 
     - 
     - 
     - 
     - 024
   * - 024e
     - Revision B in 024a: ECO B added 150 cells and moved 0; routing rounds with the check on moved gcell grids left 23, 2 and 1 markers after rounds 3, 5 and 6 (8 worker-edge markers dropped in each save); stopped in round 7 (FLW-0988) on the M2 corner spacing of run 020
     - ECO routing
     - 
     - 
     - 
     - 
     - 1
     - 
     - 024
   * - 024f
     - Probe: revision B built past the stop by hand with that marker left out; fix stage converged in round 3 (46 cells changed); SIGNOFF FAIL (24 passed): DRC M2.S.6 at the marker, 54 open nets, 2 M2 shorts over the new flag flops 3 and 4, parasitics missing on the open nets, no views or rows; setup, equivalence, frozen and gate-level checks passed; own checks: flags lengthen chains 10 and 11 to 651 and 649
     - probe
     - 
     - 
     - 
     - 
     - 
     - 
     - 024
   * - 025a
     - Probe on 024's databases: the 54 opens of revision B are the nets of 24 Vt-swapped cells, whose wires global_route -end_incremental destroyed in the fix stage; none on revision A or on revision B before its fix stage
     - probe
     - 
     - 
     - 
     - 
     - 
     - 
     - 025
   * - 025b
     - Fix stage of 67f51b2 on 024's routed revision B: 54 wires put back, exactly its 36 listed nets left to route; eco_clear_m2 on 024's patched revision B moves 7 of 8 cells with M2 shapes (flags 0 to 4, eco_b_131, eco_b_148), none in revision A; the save stops (FLW-0957) on 024's round-6 wires with 2 markers on cells
     - check
     - 
     - 
     - 
     - 
     - 
     - 
     - 025
   * - 025c
     - make signoff from the fix stage on, in 024's clone at 67f51b2: base and revision A PASS with 024's figures; revision B routed in three rounds (15, 0 markers), fix stage 97 cells changed and 198 wires put back; make's run on B failed only on its uncommitted views, rows and pending row; 2 h 46 min
     - fix, ECO
     - -106.6 (B, routed, before its fix stage)
     - 
     - 
     - 
     - 
     - 10,290 (B)
     - 025
   * - 025d
     - Revision B --record at 6038fa7: every check but the pending row; 18 figures written
     - sign-off
     - +8.1
     - 
     - +6.5
     - 
     - 0
     - 10,290
     - 025
   * - 025e
     - --release at 32952bb: revision B SIGNOFF PASS (30 passed), base (29 passed) and revision A (30 passed) SIGNOFF PASS; signoff lock passes in the checkout
     - sign-off
     - +8.1 (B)
     - 
     - +6.5 (B)
     - 
     - 0
     - 
     - 025
   * - 026a
     - Release 1.0: make signoff FLOW_THREADS=12 ECO_THREADS=8 THREADS=5 SIGNOFF_ARGS=--release from a fresh clone of a2f1296 and an empty build folder; 4 h 29 min, peak 32.5 GB; base (29 passed), revision A (30) and revision B (30) SIGNOFF PASS with the release bars; every own check passes; databases and netlists equal runs 024 and 025 byte for byte
     - release
     - +23.1 (base), +23.1 (A), +8.1 (B)
     - 
     - +8.6 (base), +8.7 (A), +6.5 (B)
     - 0
     - 0
     - 10,264 (base), 10,274 (A), 10,290 (B)
     - 026
   * - 026b
     - signoff lock in the checkout at a2f1296: LOCK PASS; make release-manifest in the release clone lists the GDS, netlist, SPEF and database of all three
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 026
   * - 027a
     - Empty build folder: make fix FLOW_THREADS=12 and make eco-a FLOW_THREADS=8; the fixed and revision A databases equal run 026's byte for byte; views of both with each mode's sign-off SDC (the shift SDC gains the constant resets)
     - flow
     - +23.1 (base), +23.1 (A)
     - 
     - +8.6 (base), +8.7 (A)
     - 
     - 0
     - 10,264 (base), 10,274 (A)
     - 027
   * - 027b
     - --release: base SIGNOFF PASS (30 passed, lock passes in the checkout), revision A SIGNOFF PASS (30 passed); own checks pass on both
     - sign-off
     - +23.1 (base), +23.1 (A)
     - 
     - +8.6 (base), +8.7 (A)
     - 
     - 0
     - 
     - 027
   * - 027c
     - ECO B with the clamp on the rounded quotient on revision A: 263 cells added, 0 moved, 3 routing rounds; fix stage 88 cells, 3 rounds; views
     - ECO
     - 
     - 
     - 
     - 
     - 0
     - 10,302 (B)
     - 027
   * - 027d
     - --release on revision B: SIGNOFF FAIL (25 passed; routing and LVS: 4 V1 shorts and 8 opens at three Vt-swapped cells; parasitics; setup -62.6 ps into flag 4; record); equivalence, bench, gate-level bench, DRC and the ECO budget pass
     - sign-off
     - -62.6 (B)
     - 
     - +7.3 (B)
     - 
     - 
     - 
     - 027
   * - 028a
     - Base fix stage and ECO A again with the pin mend (net pins noted before each repair and edit): databases byte for byte equal to run 027's; views equal to the committed ones
     - fix, ECO
     - +19.3 (base, before the fix)
     - 
     - 
     - 
     - 0
     - 10,264 (base), 10,274 (A)
     - 028
   * - 028b
     - --release on the base in the checkout: SIGNOFF PASS (30 passed)
     - sign-off
     - +23.1 (base)
     - 
     - +8.6 (base)
     - 
     - 0
     - 
     - 028
   * - 028c
     - --release on revision A from its patched copy: SIGNOFF PASS (30 passed)
     - sign-off
     - +23.1 (A)
     - 
     - +8.7 (A)
     - 
     - 
     - 
     - 028
   * - 028d
     - ECO B without its hold repair: 226 cells added, 0 moved; round 1 stuck on a short between two touched nets, then with widened guides 5 rounds; routed -267.2 ps at SS; first fix stage (215 cells changed) stops with 24 markers after 3 rounds
     - ECO
     - -267.2 (B, routed ECO)
     - -674.5
     - +5.3 (B)
     - 
     - 
     - 
     - 028
   * - 028e
     - Trial: revision B's first fix stage with 6 routing rounds: stops after round 5 on 2 markers between routed nets
     - fix
     - 
     - 
     - 
     - 
     - 2 markers
     - 
     - 028
   * - 028f
     - Trial: revision B's first fix stage with the moves vt_swap, buffer, clone, split (52 clones): stops after round 2 on 5 markers between routed nets
     - fix
     - +6.1 (estimated)
     - 
     - 
     - 
     - 5 markers
     - 
     - 028
   * - 029a
     - Trial, ECO B's script alone on a copy of revision A's database: patch placed by its nets' pull (clique model) in 16 passes; with wire loads from each new net's half perimeter, patch slack +60.5 ps setup, -15.6 ps hold
     - ECO
     - +60.5 (patch, estimated)
     - 
     - -15.6 (patch, estimated)
     - 
     - 
     - 
     - 029
   * - 029b
     - make fix FLOW_THREADS=12 and make eco-b FLOW_THREADS=8 (commit d7ed41c): base and revision A byte for byte equal to run 028's; ECO B 226 cells added, 0 moved, 458 nets, 5 rounds; routed -5.2 ps hold, +5.8 ps setup
     - fix, ECO
     - +5.8 (B, routed ECO)
     - 0.0
     - -5.2 (B, routed ECO)
     - 
     - 0 markers
     - 
     - 029
   * - 029c
     - Revision B's fix stages: the first inserts 3 slew buffers and 3 hold buffers (6 cells, 10 nets, routed in 1 round); the second and third change nothing
     - fix
     - +5.7 (B)
     - 0.0
     - +4.8 (B)
     - 
     - 0 markers
     - 10,299 (B)
     - 029
   * - 029d
     - --record on revision B from its patched copy: every check passes, the 5 fails being its pending rows only; 232 cells added, 0% moved
     - sign-off
     - +5.7 (B)
     - 
     - +6.3 (B)
     - 
     - 0
     - 10,299 (B)
     - 029
   * - 030a
     - make signoff SIGNOFF_ARGS=--release FLOW_THREADS=12 ECO_THREADS=8 THREADS=5 from a new checkout of f569cc7 and an empty build folder: the base built byte for byte equal to release 1.0's (detailed route 2 h 12 min on this machine), SIGNOFF PASS with the release bars, 30 passed
     - sign-off
     - +23.1 (base)
     - 
     - +8.6 (base)
     - 0
     - 0
     - 10,264 (base)
     - 030
   * - 030b
     - The same make: revision A built byte for byte equal to release 1.0's (ECO A 1 h 16 min), SIGNOFF PASS with the release bars from its patched copy, 30 passed; own checks of the base and revision A by hand beside ECO B all pass; ECO B started at 19:39 and had not ended when the record was committed
     - sign-off
     - +23.1 (A)
     - 
     - +8.7 (A)
     - 
     - 0
     - 10,274 (A)
     - 030
   * - 031
     - Port bench of the ECO B patch block (make saturation-flags): passes on the block, detects 23 of 23 listed faults, and 103 one-token faults of 186, with 38 not compiling and 45 proved equivalent by Yosys; no flow run
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 031
   * - 032a
     - make signoff SIGNOFF_ARGS=--release FLOW_THREADS=12 ECO_THREADS=8 THREADS=5 from a clean checkout of edb0dc0 and an empty build folder, 5 h 36 min: the base built byte for byte equal to release 1.0's, SIGNOFF PASS with the release bars, 30 passed
     - sign-off
     - +23.1 (base)
     - 
     - +8.6 (base)
     - 0
     - 0
     - 10,264 (base)
     - 032
   * - 032b
     - The same make: revision A byte for byte equal to release 1.0's, SIGNOFF PASS with the release bars, 30 passed
     - sign-off
     - +23.1 (A)
     - 
     - +8.7 (A)
     - 
     - 0
     - 10,274 (A)
     - 032
   * - 032c
     - The same make: revision B byte for byte equal to run 029's (0a26c132...), SIGNOFF PASS with the release bars, 30 passed; every own check of the three levels passes, revision B's layout checks for the first time; a --record run of revision B beside it passes and renews equal figures
     - sign-off
     - +5.7 (B)
     - 
     - +6.3 (B)
     - 
     - 0
     - 10,299 (B)
     - 032
