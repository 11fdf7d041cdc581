# Magway-ILF

Magway-ILF is the SAO, CDEF and ALF in-loop filter slice of a multi-format video decoder. It takes
the deblocked samples of one vertical stripe on its west port, filters them in three lanes at one
sample per lane per cycle, and sends the filtered samples east exactly 8 cycles after they enter
the window register. It is hardened as one flat ASAP7 block, `magway_ilf`, with six SRAM macros,
for a compute clock of 943 ps at SS, 0.63 V, 100 C.

![Placement density of run 012, SRAMs at the west end](doc/images/layout.png)

## Targets and results

The table gives each target against the latest measured figure and the run that produced it. The
figures of run 013 come from the RTL of commit `5dd269e` (frozen) and the flow of commit
`73c1013`, those of the bench from commit `869eea8`. Figures that rest on the SRAMs'
typical-only timing views are estimates.

| Target                               | Specified                 | Measured                                   | Source                         |
|--------------------------------------|---------------------------|--------------------------------------------|--------------------------------|
| Compute clock at SS, 0.63 V, 100 C   | 943 ps                    | setup +0.1 ps and hold +10.0 ps after repair at global route (estimated parasitics); routed timing not measured | run 013 |
| Placed WNS of the trial netlist      | no worse than -47 ps      | -2.4 ps after setup repair at placement (-56.8 ps before) | runs 012 and 013 |
| Fabric clock                         | 2.5 ns                    | met at placement, after the tree and at global route | run 013        |
| Throughput (workload run)            | at least 3.0 Gsample/s    | 3.163 Gsample/s                            | sign-off bench                 |
| Latency, window register to east     | at most 10 cycles, equal  | 8 cycles in every format and component     | sign-off bench (`latency` run) |
| Cells                                | about 50,000              | 125,751 synthesized, 124,774 placed        | run 013                        |
| Outline                              | about 1.5:1, E-W          | 318.38 x 213.84 um die, 1.49:1             | run 013                        |
| Starting utilization                 | 52%                       | 52.4% placed                               | run 013                        |
| SLVT share                           | at most 32% of cells      | 11.0% placed                               | run 013                        |
| Signal layers                        | M1 to M7, every third M7 track left to the top | checked at placement; M7 at 4.1% of its open tracks at global route              | run 013                        |
| Power layers                         | M8 and M9                 | M9 straps (pins) and M8 straps along the rows | floorplan check, run 013    |
| Hold buffers                         | budgeted (finding R9)     | 5,140 after the tree, 660 more at global route | run 013                     |
| Global routing                       | no overflow before detailed routing | 0 on every layer; M7 at 4.1% of its open tracks | run 013                   |
| Detailed routing                     | no violation              | 59,343 markers after pass 0, 9,324 after pass 1, 6,997 after pass 2; stopped with the session in pass 3, no routed database | run 013 |
| Macro clocks ahead of their registers| about 30 ps (finding R9)  | 24 to 66 ps ahead at FF when connected (placement parasitics) | run 013 |
| Static IR drop                       | at most 3% per rail       | estimate on run 012 with the workload's port activity (160 mW at TT): worst 3.4% (VDD) and 4.3% (VSS); not measured on a routed block | run 012 |
| Bench coverage                       | 90% lines and branches    | 99.8% lines, 99.6% branches                | sign-off coverage              |
| Mutants caught                       | 26 of 30, 14 of 20 control| 29 of 30, 19 of 20                         | sign-off mutants               |

## Status

The block is not signed off, and has not been routed to the end. The RTL, testbench, model and
constraints are complete. Run 013 rebuilt the block from an empty build folder with the flow of
commit `73c1013` and took it through placement, the clock tree and global routing, where setup
(+0.1 ps) and hold (+10.0 ps) are met after repair. Its detailed routing left 59,343 markers after its first pass (52 min), 9,324 after the second (69 min) and 6,997 after the third (53 min); it was in its fourth pass when the session ended, so no routed database was written.
Every check of `signoff run` that reads the final layout therefore stops on the missing database,
and `signoff/pending` lists each with what is known of it.

RTL freeze: the RTL of commit `5dd269e` is frozen. Its placement, clock tree and global route
(runs 008 to 013) call for no RTL change: the placed setup misses are sizing and buffering misses,
and setup repair at placement now removes them. A later RTL change needs a reason from a report,
a review or a failing test, and is named in `runs/`.

Closed:
- Every unit of the specification in RTL, bit-exact against the model in all 12 bench runs, with
  the review findings R1 to R10 and S1 to S6 covered by their tests (`doc/design_review.rst`).
  The `alf` run includes a case of tied and near-tied ALF gradient sums and thresholds.
- `signoff run --only lock,design,bench,coverage,mutants` passes, and so do size and the synthesized
  half of gatesim in a full run (`build/signoff-full12`, commit `9922253`).
- Trial-netlist timing: placed WNS -2.4 ps against the target of -47 ps (runs 012 and 013, the
  same placed figures from two builds).
- `signoff run --early` on the placed database passes its checks (lock, placement, exceptions,
  constrained, sdc; verdict PARTIAL), and the floorplan and scan check passes (run 013).
- On run 013's clock-tree database, as written by the flow, the sign-off checks equiv, structure
  and crossings pass. The scan restitch now renames the net that a `scan_out` port leaves behind,
  which in run 012 had made 24 registers differ from synthesis in the Verilog netlist.
- Timing before detailed routing (run 013): setup 0.0 ps and hold +8.6 ps after the tree's repair,
  setup +0.1 ps and hold +10.0 ps after global route's, all at estimated parasitics.
- `.ci/run` passed on fresh clones of commit `9922253` (48 minutes), of commit `660e7a4`
  (39 minutes) and of commit `73c1013`, the first with the port-register clock buffers
  (45 minutes), each with an empty home folder.
- The ECO stage runs as a scripted stage (run 009, on the stand-in): repair, legalization of new
  cells only, routing to zero markers, final report and GDS.
- The project's own checks (`make check-scan check-x check-vt check-clock`) each were seen to fail
  on a bad input; the scan shift check also caught a real fault (a net and an instance of one name,
  which no Verilog netlist can hold) in the first clock-tree database of run 010.

Open:
- Detailed routing, GDS, hand-off views and the full `signoff run` of the routed block. Run 013's global-route database is the starting point. Its detailed routing takes about an hour a pass on 12 threads and the machine's whole 47 GB of memory with a swap file; 1,350 of the 9,324 markers after pass 1 are M6 spacing markers that the grid's via-stack landings (0.054 um squares on M6) are the likely cause of (run 013, section 5).
- The sign-off rtl check (runs 012 and 013): 697 registers differ, 88 are undecided. Yosys turns
  the RTL's register arrays into memories and widens them before it maps them to flip-flops, so
  that flip-flops take the widened memory's word and bit as names (`ring_high[1][0]` holds the
  RTL's `ring_high[2][0]`) and the check pairs registers with the wrong partners. With the arrays
  mapped to flip-flops right after `proc`, and the 101 RTL registers that synthesis then merges
  or makes constant listed under `[[retimed]]`, 128 points remain, which come through 39 netlist
  registers whose names the RTL lacks (run 013, section 6); that synthesis change is for the next
  rebuild.
  Separately, 56 registers of the RTL have no reset and only ever load one value (`pix_out_data[96]`,
  `cfg_bit_depth[3]`, the lanes' bit-depth stages), so synthesis made them constants, while the
  check starts them from random values.
- Static IR drop. Estimates on run 012's global-route database with the flow's own analysis (TT,
  sources on the M9 straps): with the workload's port activity propagated by the timer (160 mW),
  the worst drop is 23.7 mV on VDD and 30.4 mV on VSS against 21 mV, at 17 and 42 instances beside
  the SRAM columns, where rails that end at a macro are fed from one side; with every input at a
  vectorless 0.1 (579 mW) it is 241 and 259 mV at a hot spot in the lane arithmetic. Sign-off's
  figure needs the routed block and its full activity.
- Port registers: the flow now gives early port registers a clock buffer of their own after the
  tree (25 buffers in run 013; none more than 28.2 ps ahead of the mean at placement parasitics).
  Run 012 had measured 48 of 437 up to 51.5 ps ahead at SS with a separate script; sign-off's clocks
  check on extracted parasitics has not been run.
- Clock tree: skew about 150 ps at FF and 170 ps at SS, so hold repair pays for the tree's spread
  (5,140 buffers); the SRAM clocks stand 24 to 66 ps ahead of the registers at FF.
- ECO round: not yet run on the real block. On the stand-in, routing only the changed nets was
  tried and failed (the router takes up every net of a database that it did not route in the same
  session), so the round routes every net again from its guides once anything has changed.
- Cell count. The block is about 2.5 times the planned 50,000 cells: each lane has 12 real 8 by 14
  multipliers and 12 CDEF constraints (about 19,000 cells a lane), and the classifier takes about
  32,000. The sign-off size bar (1.5 times the limits file's 100,000) is met.
- The synchronizer first-stage rule of the floorplan check and the scan stitching matches by
  structure, and missed a synchronizer whose input comes through logic in a deliberately broken
  database; the scan shift check caught it by name.
- Known test weaknesses: two mutants survive, and no port-level stimulus was found that can
  catch either. The reset term of a queue entry enable in `magway_class_queue.sv` (survivor 24)
  changes only an entry that every path reloads before it reaches a port. The inverted chroma tag
  choice of the second beat in `magway_sao_ahead.sv` (survivor 106) changes only the first and last
  dealt columns of a band, which are never sent and whose stored words are never read by a filter.
  Both arguments rest on reading the RTL and on comparing every output port, cycle by cycle, of the
  design and of each mutant over all 12 bench runs (no difference); neither is a formal proof.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design and bench checks with mutants and coverage, the flow through
global placement, `signoff run --early` on the placed database, and the floorplan and scan check.
`make signoff` rebuilds everything from a clean checkout to GDS, runs the ECO round and the
hand-off views, then the whole sign-off and the project's own checks. Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`,
`make eco`, `make views` and `make model` (regenerates the test vectors from the reference model).
Each stage is redone only when its inputs change, so `make finish` resumes at the first stage
whose inputs are new. Detailed routing of the block takes about three hours on 12 threads
(`ROUTE_CORES`) and up to 47 GB of memory; a machine of that size needs swap for it.

Tools that the project needs, as installed on the build machine: `signoff` (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

## Layout of the repository

| Folder          | Content                                                                   |
|-----------------|---------------------------------------------------------------------------|
| `rtl/`          | SystemVerilog RTL, one module per file                                    |
| `tb/`           | Self-checking top-level testbench                                         |
| `model/`        | Bit-exact reference model, vector and ROM generators                      |
| `tests/cases/`  | Test vectors written by the model                                         |
| `constraints/`  | SDC for modes `func` and `shift`                                          |
| `flow/`         | Tcl flow by stage, driven by the `Makefile` through OpenROAD-flow-scripts |
| `scripts/`      | The project's own checks                                                  |
| `signoff/`      | Sign-off configuration, locked limits and open items                      |
| `doc/`          | Specification, interface, filter function, integration notes, review      |
| `runs/`         | Table of runs and a record of each run that decided something             |
