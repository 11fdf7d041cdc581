# Magway-ILF

Magway-ILF is the SAO, CDEF and ALF in-loop filter slice of a multi-format video decoder. It takes
the deblocked samples of one vertical stripe on its west port, filters them in three lanes at one
sample per lane per cycle, and sends the filtered samples east exactly 8 cycles after they enter
the window register. It is hardened as one flat ASAP7 block, `magway_ilf`, with six SRAM macros,
for a compute clock of 943 ps at SS, 0.63 V, 100 C.

![Placement density of run 012, SRAMs at the west end](doc/images/layout.png)

## Targets and results

The table gives each target against the latest measured figure and the run that produced it. The
figures of run 012 come from the RTL of commit `5dd269e` and the flow of commit `11c0edf`, those
of the bench from commit `869eea8`. Figures that rest on the SRAMs' typical-only timing views are
estimates.

| Target                               | Specified                 | Measured                                   | Source                         |
|--------------------------------------|---------------------------|--------------------------------------------|--------------------------------|
| Compute clock at SS, 0.63 V, 100 C   | 943 ps                    | placed WNS -2.4 ps after setup repair at placement (-56.8 ps before); -7.9 ps at one endpoint after repair at global route; routed timing not measured | run 012 |
| Placed WNS of the trial netlist      | no worse than -47 ps      | -2.4 ps                                    | run 012                        |
| Fabric clock                         | 2.5 ns                    | met at placement and after the tree        | run 012                        |
| Throughput (workload run)            | at least 3.0 Gsample/s    | 3.163 Gsample/s                            | sign-off bench                 |
| Latency, window register to east     | at most 10 cycles, equal  | 8 cycles in every format and component     | sign-off bench (`latency` run) |
| Cells                                | about 50,000              | 125,751 synthesized, 124,774 placed        | run 012                        |
| Outline                              | about 1.5:1, E-W          | 318.38 x 213.84 um die, 1.49:1             | run 012                        |
| Starting utilization                 | 52%                       | 52.4% placed                               | run 012                        |
| SLVT share                           | at most 32% of cells      | 11.0% placed                               | run 012                        |
| Signal layers                        | M1 to M7, every third M7 track left to the top | checked at placement   | floorplan check, run 012       |
| Power layers                         | M8 and M9                 | M9 straps (pins) and M8 straps along the rows | grid check at the floorplan, run 012 |
| Hold buffers                         | budgeted (finding R9)     | 5,146 after the tree, 689 more at global route | run 012                     |
| Global routing                       | no overflow before detailed routing | 0 on every layer; M7 at 3.9% of its open tracks | run 012                   |
| Macro clocks ahead of their registers| about 30 ps (finding R9)  | 12 to 60 ps ahead at FF after the tree's repairs (`u_lb_luma2` 12.4 ps) | run 012 |
| Static IR drop                       | at most 3% per rail       | estimate with the workload's port activity (160 mW at TT): worst 3.4% (VDD) and 4.3% (VSS), mean 0.3%; not measured on a routed block | run 012 |
| Bench coverage                       | 90% lines and branches    | 99.8% lines, 99.6% branches                | sign-off coverage              |
| Mutants caught                       | 26 of 30, 14 of 20 control| 29 of 30, 19 of 20                         | sign-off mutants               |

## Status

The block is not signed off, and has not been routed. The RTL, testbench, model and constraints
are complete. Run 012 rebuilt the block from the floorplan with the M8 straps and took it through
placement, the clock tree and global routing with their repairs; its detailed routing was stopped
during the second pass, because at this size it takes about three hours on 12 threads and the
machine's whole 47 GB of memory. Every check of `signoff run` that reads the final layout
therefore stops on the missing database, and `signoff/pending` lists each with what is known of it.

RTL freeze: the RTL of commit `5dd269e` is frozen. Its placement, clock tree and global route
(runs 008 to 012) call for no RTL change: the placed setup misses are sizing and buffering misses,
and setup repair at placement now removes them. A later RTL change needs a reason from a report,
a review or a failing test, and is named in `runs/`.

Closed:
- Every unit of the specification in RTL, bit-exact against the model in all 12 bench runs, with
  the review findings R1 to R10 and S1 to S6 covered by their tests (`doc/design_review.rst`).
  The `alf` run includes a case of tied and near-tied ALF gradient sums and thresholds.
- `signoff run --only lock,design,bench,coverage,mutants` passes, and so do size and the synthesized
  half of gatesim in a full run (`build/signoff-full12`, commit `9922253`).
- Trial-netlist timing: placed WNS -2.4 ps against the target of -47 ps (run 012).
- `signoff run --early` on the placed database of run 012 passes its checks (lock, placement,
  exceptions, constrained, sdc; verdict PARTIAL), and the floorplan and scan check passes.
- On run 012's clock-tree database, with the port-name renames that the ECO stage applies, the
  sign-off checks equiv, structure, crossings, macros and placement pass. Restitching the chains
  had left each `scan_out` port's name on an internal net, which made 24 registers differ from
  synthesis in the Verilog netlist; the ECO stage renames such nets.
- `.ci/run` passed on fresh clones of commit `2f7e5d9` (52 minutes), of commit `24f8da6`, the
  first with the M8 straps (58 minutes), and of commit `9922253`, the first with setup repair at
  placement and the listed crossings (48 minutes), each with an empty home folder.
- Clock tree on the real block (runs 010 and 012): after the tree, setup repair on every violating
  endpoint and hold repair leave no setup or hold miss at placement parasitics. The scan chains are
  stitched again along the built tree, and the stitching checks that every functional pin keeps
  its driver.
- The ECO stage runs as a scripted stage (run 009, on the stand-in): repair, legalization of new
  cells only, routing to zero markers, final report and GDS.
- The project's own checks (`make check-scan check-x check-vt check-clock`) each were seen to fail
  on a bad input; the scan shift check also caught a real fault (a net and an instance of one name,
  which no Verilog netlist can hold) in the first clock-tree database of run 010.

Open:
- Detailed routing, GDS, hand-off views and the full `signoff run` of the routed block. Run 012's
  global-route database is the starting point; its detailed routing left 58,253 markers after the
  first pass (49 min) and 44,106 at 30% of the second, with M2 pin access and an unusual 4,508
  spacing markers on M6 next to the grid's via stacks. A machine with 47 GB needs a swap file for
  this step at 12 threads.
- Static IR drop. Estimates on run 012's global-route database with the flow's own analysis (TT,
  sources on the M9 straps): with the workload's port activity propagated by the timer (160 mW),
  the worst drop is 23.7 mV on VDD and 30.4 mV on VSS against 21 mV, at 17 and 42 instances beside
  the SRAM columns; with every input at a vectorless 0.1 (579 mW) it is 241 and 259 mV at a hot spot
  in the lane arithmetic. Sign-off's figure needs the routed block and its full activity.
- Port registers: on run 012's tree at placement parasitics, 48 of 437 `clk` port registers (the
  `pix_in` and `ctu_in` skid entries) lie up to 51.5 ps from the mean arrival at SS, against 47.15 ps.
- Clock tree: skew 153 ps at FF and 168 ps at SS, so hold repair pays for the tree's spread (5,146
  buffers, twice run 010's); the SRAM clocks stand 12 to 60 ps ahead of the registers.
- ECO round: not yet run on the real block. On the stand-in, routing only the changed nets was
  tried and failed (the router takes up every net of a database that it did not route in the same
  session), so the round routes every net again from its guides once anything has changed.
- The scan restitch still leaves a `scan_out` port's name on an internal net; only the ECO stage
  renames it.
- The sign-off rtl check fails on run 012's tree database: 697 registers differ in its random
  runs. The 56 registers of the RTL without a partner have no reset and only ever load one value
  (`pix_out_data[96]`, `cfg_bit_depth[3]`, the lanes' bit-depth stages), so synthesis made them
  constants, while the check starts them from random values and the difference spreads from there.
  Whether a reset on those registers or a listing in the configuration is the right answer is open.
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
