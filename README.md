# Magway-ILF

Magway-ILF is the SAO, CDEF and ALF in-loop filter slice of a multi-format video decoder. It takes
the deblocked samples of one vertical stripe on its west port, filters them in three lanes at one
sample per lane per cycle, and sends the filtered samples east exactly 8 cycles after they enter
the window register. It is hardened as one flat ASAP7 block, `magway_ilf`, with six SRAM macros,
for a compute clock of 943 ps at SS, 0.63 V, 100 C. Release 1.0 is signed off. Release 1.1, an
IR-drop ECO on release 1.0's routed database, is built and not yet signed off.

![Routed block of release 1.1 (run 023): SRAMs at the west end, M5 to M7 wiring shown](doc/images/layout.png)

## Targets and results

Release 1.1 (run 023, `runs/023-ir-eco.rst`) is release 1.0's routed block with 1,334 supply via
stacks added at open rail ends by the ECO stage `make eco-ir`, so that the block's IR drop read from
the top's feed points stays within its share of 2.0% a rail. No cell or signal wire changed. The
figures below come from the sign-off run of release 1.1's configuration
(`signoff/magway_ilf_r11.toml`) on run 023's layout. Run 023 rebuilt release 1.0 with `make views`
from an empty build folder (checkout of commit `c9a9a18`: RTL of commit `5dd269e`, frozen, and
release 1.0's flow), then ran the ECO stage of commit `f1449e3` on its routed database. A figure that
the ECO cannot change names the run that measured it. Figures that rest on the SRAMs' typical-only timing
views are estimates.

| Target                               | Specified                 | Measured                                   | Source                         |
|--------------------------------------|---------------------------|--------------------------------------------|--------------------------------|
| Compute clock at SS, 0.63 V, 100 C   | 943 ps                    | met at every corner in both modes on the routed and extracted block: setup +1.56 ps at SS, hold +7.24 ps at FF, as release 1.0 (+1.563 and +7.238 ps) | run 023 (sign-off slack) |
| Fabric clock                         | 2.5 ns                    | met on the routed block                    | run 023 (sign-off slack)       |
| Static IR drop                       | 3% per rail, block and top together | 1.59% VDD, 1.69% VSS from the feed points, leaving 1.41% and 1.31% to the top; release 1.0 read 2.09% and 2.91% the same way (estimates) | run 023 (sign-off ir)          |
| Block's IR-drop share                | at most 2.0% per rail from the feed points | 1.59% VDD, 1.69% VSS (goal on `ir_drop_pct` passed; release 1.0: 2.09% and 2.91%) | run 023 (sign-off goals) |
| Throughput (workload run)            | at least 3.0 Gsample/s    | 3.163 Gsample/s                            | sign-off bench                 |
| Latency, window register to east     | at most 10 cycles, equal  | 8 cycles for every beat of every format and component, with credit throttling and resets | run 016 (`make latency-proof`) |
| Cells                                | about 125,000 (planned from the first synthesis; ceiling 250,000) | 124,026 synthesized, 137,284 standard cells routed (fill and taps aside) | runs 015 and 023 |
| Die area                             | at most 68,000 um2        | 67,621 um2 (316.224 x 213.840 um, 1.48:1)  | run 015 floorplan, kept since  |
| Starting utilization                 | 52%                       | 52.0% at the floorplan                     | run 015 floorplan, kept since  |
| SLVT share                           | at most 32% of cells      | 9.4% routed                                   | run 023 (`make checks-r11`)    |
| Signal layers                        | M1 to M7, every third M7 track left to the top | no M7 shape on a reserved track in the routed DEF (5,039 M7 signal shapes) or the LEF view (25,475 M7 shapes), in N and FS on a 0.192 um grid | run 023 (`make checks-r11`) |
| Power layers                         | M8 and M9                 | M9 straps (pins), M8 straps along the rows, new stacks on M2 to M8 | run 023 |
| clk skew, functional registers       | at most 75 ps at SS (extracted) | 65.3 ps (376.5 to 441.8 ps), as release 1.0                           | run 023 (`make check-clock`)   |
| Global routing                       | no overflow before detailed routing | 0 on every layer                 | runs 022 and 023 (release 1.0) |
| Detailed routing                     | no violation              | 0 router markers, no open or short; sign-off routing, drc and lvs pass on release 1.1 as on release 1.0 | run 023 |
| Bench coverage                       | 90% lines and branches    | 99.8% lines, 99.6% branches                | sign-off coverage              |
| Mutants caught                       | 26 of 30, 14 of 20 control| 29 of 30, 19 of 20                         | sign-off mutants               |

The planned size was first set at about 50,000 cells. The first synthesis at three lanes gave
135,948 cells (run 001), since each lane has twelve real 8 by 14 multipliers and twelve tap clips
(about 19,700 cells a lane) and the classifier with the coefficient unit takes about 32,800; the
plan was corrected to about 125,000 cells. The breakdown by unit is in `doc/architecture.rst`,
section 8.

## Status

Release 1.0 is signed off and was rebuilt in run 023 from an empty build folder: `make views` on
a checkout of commit `c9a9a18` repeated run 022 line for line (the same detailed-routing markers
after each pass, ECO round and clock flavour swaps), and `signoff run signoff/magway_ilf.toml` on it
ended SIGNOFF PASS (29 passed; the record check found its 17 figures unchanged).

Release 1.1 is built but not signed off. Its ECO stage (commit `f1449e3`) added 1,334 supply stacks
to release 1.0's routed database and changed no cell or signal wire. The IR drop from the feed points
fell from 2.09% to 1.59% on VDD and from 2.91% to 1.69% on VSS, and no cell drops more than 1.8%.
The full `signoff run signoff/magway_ilf_r11.toml` on that layout passed 29 checks (routing, frozen,
drc, lvs, slack, ir and the 2.0% goal among them) and failed only its record check, since
`runs/signoff.csv` has no release 1.1 figures until a `--record` run writes them; that item stands in
`signoff/pending`. Every own check passes on release 1.1 (`make checks-r11`). The record is
`runs/023-ir-eco.rst`, the release notes `doc/release_notes_1_1.rst`, and the share and feed points
for the top level are in `doc/integration.rst` section 8.

RTL freeze: the RTL of commit `5dd269e` is frozen, and release 1.1 changes none of it.

Open:
- Release 1.1's record: a full `signoff run signoff/magway_ilf_r11.toml --record` (about 75 minutes)
  must write its figures to `runs/signoff.csv`; then `make signoff` from a clean checkout of the
  release commit and `signoff run signoff/magway_ilf_r11.toml --release`, which have not been run.
- 894 rail ends (704 VDD, 190 VSS) are still more than 4 um from a stack of their net, since no stack
  fitted between the routed wires there, most of them in the SRAM pin channels. Release 1.1's worst
  VDD point (1.59%) is such an end at the core's east edge.
- The locked limits set `ir_drop_pct` to 3.0, and a configuration that includes them cannot set the
  key again, so the 2.0% share is a goal on the same figure.
- The ECO's new M8 bars and pads add markers in two more rules that stock ASAP7 blocks break too
  (M8.W.3 and M8.S.7, 161 in the sampled windows), which the drc check does not judge.
- Why VSS rose from 1.53% in run 015 to 2.77% in run 019 is inferred from the flow's history; run
  015's database is not on this machine.
- Setup at SS is met by +1.56 ps, on a port path whose budget counts from the register mean.
- Run 020's late-leaf branch step stays off by default, and the ECO round routes every net again
  since incremental detailed routing flagged 1,750,838 markers in run 017.

Known test weaknesses: two mutants survive (survivors 24 and 106), and no port-level stimulus was
found that catches either; their proofs stop at the class queue with its coefficient fetch and at
the SAO-ahead unit, so the rest of each argument rests on reading the RTL
(`doc/release_notes.rst` section 4). The latency proof runs on the RTL only, since the flat netlist
has no window unit to bind to. The synchronizer first-stage rule of the floorplan check matches by
structure and missed a synchronizer whose input comes through logic in a deliberately broken
database; the scan shift check caught it by name. The ECO stage's router checks cover only the
boxes that hold its stacks (`doc/release_notes_1_1.rst` section 4).

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design and bench checks with mutants and coverage, the latency proof, the
routed-track and ECO-check test cases, a validation of release 1.1's sign-off configuration, the
flow through global placement, `signoff run --early` on the placed database, and the floorplan and
scan check.

`make signoff` rebuilds everything from a clean checkout. It first builds release 1.0 (synthesis to
GDS, the ECO round with its clock flavour step and the hand-off views), runs `signoff run
signoff/magway_ilf.toml` and the project's own checks on it, then runs release 1.1's ECO stage on
release 1.0's routed database (`make eco-ir`), writes release 1.1's views (`make views-r11`, in
`build/magway_ilf/r11/views`), runs `signoff run signoff/magway_ilf_r11.toml` and the own checks on
release 1.1's layout (`make checks-r11`). The target fails if any of these fails. Release 1.0 alone is
rebuilt and signed off by `make views` and `signoff run signoff/magway_ilf.toml`, and its views stay
in `build/magway_ilf/views`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`,
`make eco`, `make views`, `make model` (regenerates the test vectors from the reference model),
`make latency-proof`, `make check-lef-placement`, `make formal-mutants`, `make stage-slack
STAGE_RUN=NNN` and `make image` (needs Debian's xvfb; `IMAGE_DB`, `IMAGE_PNG` and `IMAGE_AREA`
choose the database, the file and a close view). `make eco ECO_SPLIT_LIMIT=36` runs the ECO round
with run 020's late-leaf branch step, which is off by default; `make eco ECO_CLOCK_VT=0` leaves out
the clock flavour step.

Each stage is redone only when the content of its inputs changes, and its database is kept in
`build/`, so after a stop `make signoff` resumes at the first stage whose inputs changed or whose
result is missing; a stage that was cut off, detailed routing among them, starts again from its
beginning. Run 023 took these times on a machine of 15 cores and 47 GB of memory with a 40 GB swap
file: 4 hours 23 minutes from an empty build folder to release 1.0's views, of which detailed
routing took 69 minutes (peak 49.0 GB, so a 48 GB machine needs swap for it) and the ECO round 84
minutes, then about 70 minutes for each full `signoff run`, 15 minutes for release 1.1's ECO stage
and its report and GDS, and about 15 minutes for its views. On another machine of 47 GB with a 32 GB
swap file, release 1.0's first detailed routing took 2 hours 27 minutes, swapping at its 47.8 GB
peak.

Tools that the project needs, as installed on the build machine: `signoff` (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout and Python 3.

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
| `eco/`          | Release 1.1's ECO stage: supply stacks at open rail ends, feed points     |
| `formal/`       | Formal proofs of the two surviving mutants                                |
| `signoff/`      | Sign-off configuration, locked limits and open items                      |
| `doc/`          | Specification, interface, filter function, integration notes, review      |
| `runs/`         | Table of runs and a record of each run that decided something             |
