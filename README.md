# Whitebeam-RBF

Whitebeam-RBF is a 16-channel dynamic-focus ultrasound receive beamformer chip
in IHP SG13G2. It stores the samples of 16 ADC channels in eight two-port
SRAMs, reads each channel back at the line depth plus a focusing delay that a
decompressor rebuilds from compact tables in four single-port SRAMs, weights
the samples and sums them into one 20-bit beam sample every four cycles of its
115 MHz core clock. The chip has about 30,000 standard cells, twelve SRAMs and
a ring of 96 pads, and a 64-element system uses four of them.

![Routed layout](runs/r12_routed.png)

The picture shows release 1.3 (run R13, whose layout equals run R12's byte
for byte, so the picture is R12's file): the pad ring with its bond pads, the
four rows of echo and table SRAMs and the routed standard cells between them.
[runs/r12_spares.png](runs/r12_spares.png) marks the 60 spare cell clusters
on the same layout.

## Release 1.3: output shift

Release 1.3 adds a programmable output shift. A register write to address
`0x06` sets `OUTPUT_SHIFT` (bits 1:0, reset 0), which a line copies with
`LINE_LENGTH` and `CHANNEL_MASK` when its line start reaches the core. With
the line's shift `k` the beam sample is

    y = floor((S + 2^(5-k)) / 2^(6-k)), limited to -524,288 ... 524,287

so `k` = 0 gives exactly the sample of releases 1.1 and 1.2, which ignore a
write to `0x06`. Marker, idle and self-test frames are unchanged. The read
latency stays 9 core cycles. The interface specification (sections Registers
and Line starts) gives the rule.

The change is a functional ECO on the routed layout of release 1.2, with
spare cells placed in the same base-layer change, and the GDS of release 1.3
is this ECO's. The RTL, constraints and flow of release 1.1 and the hold
recovery ECO of release 1.2 stay as they are, and `make` rebuilds both before
this ECO. The RTL, model, case and testbench change is one patch,
`eco/shift/output_shift.patch`, which make applies to a copy of the sources
in `build/eco2/src`. The ECO compares the resynthesized copy with release
1.2's netlist register by register, replaces the changed cones in release
1.2's routed database, hangs the ten new scan flip-flops on the clock, reset
and scan enable trees and at the ends of the `core_clk` chains, places the
spares, reroutes the touched nets, fills and checks (the plan, section
Output shift ECO). Its level is `whitebeam-eco2`
(`signoff/whitebeam_eco2.toml`), with the same locked limits, a frozen table
from release 1.2's layout, the kit's extra DRC rules and goals set from the
plan before the ECO ran in the build.

## Targets and results

Release 1.3's figures come from run R13 at commit 9ae1bcd
([runs/r13_clean_rebuild.rst](runs/r13_clean_rebuild.rst)): a clean clone
built into an empty folder with `make signoff SIGNOFF_FLAGS=--record
THREADS=8`, which rebuilt and signed off release 1.1, the hold recovery ECO
and the output shift ECO, followed by the output shift ECO's release run and
`make release-checks-eco2 THREADS=8`. Its layouts equal those of run R12
([runs/r12_leaf_by_arrival.rst](runs/r12_leaf_by_arrival.rst)) byte for
byte, so R12's pictures stand for it. After the tag, commit 9b50582
reads the chain file through the ECO's table reader; the ECO's stages rerun on
it in the working build give the same chain file, `final.def`, `final.v` and
`12_finish.def` as R13, and no whole sign-off was run on it. Release 1.2's
figures are run R08's.
Runs are recorded in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Release 1.3 (R13) | Release 1.2 (R08) |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | setup +0.350 ns (goal +0.35 ns; `half_data[0]/RESET_B`, no margin left), worst of `func`, `shift` and `mbist` at the slow, typical and fast corners | +0.361 ns |
| Hold | clean at both corners | +0.110 ns (goal +0.10 ns) | +0.111 ns |
| Rounding path into `result_data`, slow corner (ECO check's extraction) | within one core cycle | +0.42 ns (release 1.2: +2.57 ns) | - |
| Throughput | at most 4.0 core cycles per set | 3.997 | 3.997 |
| Read address to output pins | at most 16 core cycles | 9 core cycles (`make eco2-latency-check`, patched RTL) | 9 |
| Standard cells | about 32,000 (64,000 allowed) | 30,126 synthesized; 42,462 placed (goal 42,790, planned before the run) | 41,496 placed |
| Cone cells | as few as the change needs | 229 removed, 426 from synthesis added (416 logic, 10 flip-flops), 10 scan delay cells, 101 repair cells; 1,366 nets routed again | - |
| Spare cells | about 500 in about 50 clusters, one within about 150 um of every cell | 660 in 60 clusters, every cell within 179 um (see below) | - |
| Utilization (cells and macros over the core) | 56% | 55.8% | 55.5% |
| Static IR drop at the virus load | 1.6% per rail (2% at 1.25 times the power) | VDD 4.74 mV (0.39%), VSS 3.91 mV (0.33%), maps `runs/r12_ir_vdd.png`, `runs/r12_ir_vss.png` | VDD 4.72 mV, VSS 3.90 mV |
| Power of the virus window | at most 111.0 mW (ECO goal) | 110.43 mW at the typical corner | 110.23 mW |
| DRC, LVS, antennas | none | 0 markers with the kit's extra rules, LVS clean, 0 antenna faults, 0 markers in the strict SRAM antenna deck | the same |
| Memory self-test | passes on all twelve SRAMs in the final netlist | passes in the sign-off's gate-level runs of the final netlist | the same |
| Register clock spread from the mean (own check) | at most 0.30 ns | 0.219 ns on `core_clk` at the slow corner (R11: 0.496 ns, missed) | 0.216 ns |

## Status

Release 1.3 is tagged `release-1.3` on the commit that records run R13, and
release 1.2 `release-1.2` on the one that records runs R08 and R09 (cafd366).
Run R13 built commit 9ae1bcd from a clean clone into an empty build folder and
gives SIGNOFF PASS at all three levels (`whitebeam`, `whitebeam-eco`,
`whitebeam-eco2`, each with `--record`); the release run of `whitebeam-eco2`
gives SIGNOFF PASS (31 passed, the record check included), and `make
release-checks-eco2` passes all 18 checks. No item is pending (there is no
`signoff/pending` file). The new flip-flops hang on clock leaves whose
registers arrive within 0.10 ns of the `core_clk` mean, and the clock spread
is 0.219 ns (R11: 0.496 ns at `running_shift[0]`, missed).

* Weakness: the level's worst endpoint, `half_data[0]/RESET_B` (recovery from
  the core reset synchronizer), is at +0.350 ns against the goal of +0.35 ns.
  Its logic is old and kept; it loses 9.9 ps to new and rerouted wires that
  couple onto the `core_clk` trunk ahead of the synchronizer, and a later
  metal change near that trunk can break the goal.
* Weakness: the output shift ECO's baseline stage lists the register
  arrivals itself, with the worst arrival over all scenes loaded together
  (mean 2.432 ns), while the flow's clock report already writes one table per
  corner (2.293 ns at the slow corner). Reading that table would move the
  centre of the 0.10 ns leaf window and can change the chosen leaves, so the
  listing stays in release 1.3.
* Closed in release 1.3: the register and rule in the interface
  specification, the patch with the RTL, model, case and twelfth bench run,
  the ECO stages with the cone comparison (seen to stop on a renamed
  register), spare cells and spare list, the level `whitebeam-eco2` with its
  goals all met, CI benching the patched copy, the review rows E1 to E5, the
  clock leaves chosen by arrival, the clean rebuild and release run of
  release 1.3, and runs R10 to R13.
* Spare cells: the plan asked for about 50 clusters with one within about
  150 um of any cell. On this floorplan 150 um takes 76 clusters. The ECO uses
  a reach of 175 um, 60 clusters of 11 cells (660 cells); every cell lies
  within 179 um of one.
* Mutants: 26 of 30 and 18 of 20, the six survivors of release 1.2.
  Survivor 3 lies in line control, which the patch changes. It is argued in
  `tb/README.rst`, and a probe run showed every output equal with and
  without it.
* RC corners: the sign-off extracts once with the kit's nominal rules and
  times the slow corner at 1.12 times and the fast corner at 0.88 times that
  capacitance, with nominal resistance ("IHP_rcx_patterns.rules is nominal
  only"). That covers a capacitance spread of 12% either way. Resistance
  corners and true maximum and minimum RC extraction stay open, and the
  flow's own repair works at nominal RC.
* Still open from release 1.2: hold cells on 305 of the 344 echo SRAM
  self-test write pins, the self-test data broadcast into the table SRAMs at
  2.22 ns of setup in `mbist`, and quad fences.

Release 1.2's placed-cell goal (41,496) was set equal to its result after the
run; release 1.3's goals were committed from the plan before the ECO ran in
the build (the plan, section Output shift ECO).


## Using the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface specification, the integration notes, the design review table |
| `rtl/` | SystemVerilog RTL, one module per file, top `whitebeam` |
| `tb/` | the self-checking chip testbench |
| `model/` | the bit-exact reference model in Python |
| `tests/` | generated test cases, the case generator, model unit tests, the stuck-cell self-test run |
| `constraints/` | one SDC file per mode |
| `flow/` | the layout flow: staged Tcl scripts and their settings |
| `eco/` | the hold recovery ECO; `eco/shift/` the output shift ECO: its patch, stages, settings and checks |
| `scripts/` | the floorplan check, the layout picture and the check runner |
| `signoff/` | the sign-off configurations of release 1.1 and of the ECO, their shared settings and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

The test command is `bash .ci/run`, which installs what the checks use and
runs `make ci`. Other targets: `make synth`, `make layout THREADS=8`,
`make route THREADS=8` (clock tree, routing, fill, seal ring and GDS of
release 1.1), `make signoff` (the whole sign-off of release 1.1, then the ECO
on its extracted parasitics and the ECO's own whole sign-off),
`make eco THREADS=8` (the ECO alone, once release 1.1 is signed off),
`make eco-signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_OUT=build/signoff/eco_release`
(a release run of the ECO),
`make release-checks` (every own check of the ECO's layout, counted, with the
hand-off views in `build/handoff/`), `make eco-report` (the ECO's timing
against the sign-off's and its cells by endpoint class), `make eco-check-fails`
(the ECO's hold check seen to fail on a bad table),
`make handoff LAYOUT_DIR=build/eco` (GDS, netlist, LEF, Liberty and SPEF per
corner, SDC per mode and the pin list of release 1.2), `make equivalence`,
`make early`, `make function-checks`, `make bist-stuck`, `make eco2 THREADS=8` (the output shift ECO, after the hold recovery ECO), `make eco2-signoff`, `make eco2-bench`, `make eco2-cones-fails` and `make release-checks-eco2` (every own check of release 1.3).
Every result is rebuilt under `build/`, which is never committed.

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python
3 with pytest. The synthesis, layout, simulation and equivalence tools and
the steps each one runs are listed in [tools/README.rst](tools/README.rst).
