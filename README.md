# Magway-ILF

Magway-ILF is the SAO, CDEF and ALF in-loop filter slice of a multi-format video decoder. It takes
the deblocked samples of one vertical stripe on its west port, filters them in three lanes at one
sample per lane per cycle, and sends the filtered samples east exactly 8 cycles after they enter
the window register. It is hardened as one flat ASAP7 block, `magway_ilf`, with six SRAM macros,
for a compute clock of 943 ps at SS, 0.63 V, 100 C.

![Routed block of run 015: SRAMs at the west end, M5 to M7 wiring shown](doc/images/layout.png)

## Targets and results

The table gives each target against the latest measured figure and the run that produced it. The
figures of run 015 come from the RTL of commit `5dd269e` (frozen) and the flow of commit `b4c923c`
(`runs/015-rebuild.rst`), those of the bench from commit `869eea8`. Figures that rest on the
SRAMs' typical-only timing views are estimates.

| Target                               | Specified                 | Measured                                   | Source                         |
|--------------------------------------|---------------------------|--------------------------------------------|--------------------------------|
| Compute clock at SS, 0.63 V, 100 C   | 943 ps                    | routed and extracted: setup -8.3 ps at SS (11 of 43,948 endpoints), hold -4.1 ps at FF (8 endpoints, `scan_in[1]` to scan inputs) | run 015 (sign-off slack) |
| Placed WNS of the trial netlist      | no worse than -47 ps      | -3.5 ps after setup repair at placement (-50.4 ps before) | run 015 |
| Fabric clock                         | 2.5 ns                    | met on the routed block                    | run 015 (sign-off slack)       |
| Throughput (workload run)            | at least 3.0 Gsample/s    | 3.163 Gsample/s                            | sign-off bench                 |
| Latency, window register to east     | at most 10 cycles, equal  | 8 cycles in every format and component     | sign-off bench (`latency` run) |
| Cells                                | about 50,000              | 124,026 synthesized, 124,437 placed, 134,564 standard cells routed (fill aside) | run 015 |
| Outline                              | about 1.5:1, E-W          | 316.224 x 213.840 um die, 1.48:1           | run 015                        |
| Starting utilization                 | 52%                       | 52.0% at the floorplan; 55% routed with fill aside | run 015                 |
| SLVT share                           | at most 32% of cells      | 9.8% routed                                | run 015 (`make check-vt`)      |
| Signal layers                        | M1 to M7, every third M7 track left to the top | M7 at 6.4% of its open tracks at global route; reserved tracks open in the routed DEF and in the LEF view | run 015 |
| Power layers                         | M8 and M9                 | M9 straps (pins) and M8 straps along the rows | run 015 (sign-off grid)     |
| Hold buffers                         | budgeted (finding R9)     | 3,750 after the tree, 980 more at global route | run 015                     |
| Global routing                       | no overflow before detailed routing | 0 on every layer                 | run 015                        |
| Detailed routing                     | no violation              | 0 markers after pass 6 (52 minutes on 12 threads); sign-off routing passes; 50 M7 jogs of 12 nets cross reserved M7 tracks (`make check-routed`) | run 015 |
| Macro clocks ahead of their registers| about 30 ps (finding R9)  | 40 to 74 ps ahead at FF (placement parasitics) | run 015                     |
| Static IR drop                       | at most 3% per rail       | 2.02% (VDD) and 1.53% (VSS) on the routed block at the workload's power; estimates (SRAM views typical only) | run 015 (sign-off ir) |
| Bench coverage                       | 90% lines and branches    | 99.8% lines, 99.6% branches                | sign-off coverage              |
| Mutants caught                       | 26 of 30, 14 of 20 control| 29 of 30, 19 of 20                         | sign-off mutants               |

## Status

The block is not signed off. The RTL, testbench, model and constraints are complete. Run 015
rebuilt the block from an empty build folder with the RTL of commit `5dd269e` (frozen) and the
flow of commit `b4c923c`, and took it through placement, the clock tree, global and detailed
routing (0 markers, 52 minutes), fill, the GDS, the ECO stage and a full `signoff run` in both
modes at every corner, 24 minutes. Sign-off passes every check but two,
slack and electrical, which `signoff/pending` lists with their figures: setup -8.3 ps at SS on 11
endpoints, hold -4.1 ps at FF on 8 scan inputs behind `scan_in[1]`, and slews over 0.32 ns on 37
pins at SS and 70 at FF. The project's own track check finds 50 wrong-way M7 jogs of 12 nets
across reserved M7 tracks, also listed there. Detailed routing now takes 52 minutes, against 3
hours 44 minutes in run 014, so the ECO round that repairs the misses fits a session.

RTL freeze: the RTL of commit `5dd269e` is frozen. Its placement, clock tree, routing and sign-off
(runs 008 to 015) call for no RTL change: the remaining setup misses are a few picoseconds on
11 endpoints, within reach of sizing and buffering. A later RTL change needs a reason from a report,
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
- The ECO stage runs as a scripted stage: on the stand-in (run 009) with repair, legalization of
  new cells only, routing to zero markers, final report and GDS; on the routed block (run 014)
  with nothing to repair.
- Run 014's full sign-off run passed lock, size, bench, design, coverage, mutants, antenna,
  placement, structure, grid, crossings, equiv, macros, gatesim (synthesized and final netlists),
  parasitics, lvs (metal and vias; the SRAMs as black boxes), corners, power, ir, sdc,
  constrained and exceptions on the routed block.
- Run 015, routed block: detailed routing to 0 markers; sign-off passes lock, size, placement,
  structure, grid, design, bench, crossings, equiv, coverage, lvs (metal and vias; the SRAMs as
  black boxes), macros, parasitics, corners, gatesim, power, ir (2.02% VDD, 1.53% VSS,
  estimates), clocks, constrained, exceptions, sdc, rtl, mutants, drc (141 of 704 windows),
  routing and goals; the ECO stage, the hand-off views (LEF with the reserved M7 tracks open,
  netlist, Liberty and SPEF for both corners, GDS, SDC), and the scan, X, Vt and clock checks
  pass. The rtl check passes since the register arrays are mapped right after `proc` and the
  registers that synthesis merges, moves or re-encodes are listed under `[[retimed]]`; 8,378 of
  65,388 compare points rest on random cycles, not on a proof.
- `.ci/run` passed on fresh clones of commit `d6221e2` (26 minutes), with the new synthesis, and
  of the run-015 record (21 minutes).
- A second full sign-off run on run 015's block with the updated pending rows
  (`build/signoff-full15b`) ends SIGNOFF OPEN: 27 checks pass, slack and electrical are open.
- The project's own checks (`make check-scan check-x check-vt check-clock`) each were seen to fail
  on a bad input; the scan shift check also caught a real fault (a net and an instance of one name,
  which no Verilog netlist can hold) in the first clock-tree database of run 010.

Open:
- Sign-off misses of run 015 (`runs/015-rebuild.rst`, section 7): setup -8.3 ps at SS on 11
  endpoints, worst `u_sao_ahead.center_select[0]` to `stage_offset[3]`; hold -4.1 ps at FF on 8
  endpoints from `scan_in[1]`; slews over 0.32 ns on 37 pins at SS (scan inputs) and 70 at FF.
  They are for an ECO round on the routed database, which routes the whole block again (about an
  hour): the router takes up every net of a database that it did not route in the same session.
- Reserved M7 tracks: 50 wrong-way M7 jogs of 12 nets cross them in the routed DEF, which the
  project's track check fails on; the abstract LEF shows the tracks open.
- Setup repair at global route stalls on the gradient unit's paths (-31.2 ps at global-route
  parasitics), which the extracted layout then meets; the routed misses lie elsewhere.
- Clock tree: skew 135 ps at SS and 139 ps at FF, so hold repair pays for the spread (3,750
  buffers after the tree, 980 at global route); the SRAM clocks stand 40 to 74 ps ahead of the
  registers' mean at FF, against the plan's 30 ps.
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
