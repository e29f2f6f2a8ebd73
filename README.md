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
on the same layout, and [runs/r16_marker.png](runs/r16_marker.png) the
spares and new wires of release 1.4's metal-only ECO.

## Release 1.4: empty-line marker

Release 1.4 lets an empty line ask for a marker. Bit 15 of the register at
`0x00` is `EMPTY_MARKER` (reset 0), written with `LINE_LENGTH`, and a line
copies it with the length when its line start reaches the core. A line whose
copied length is 0 and whose copied bit is 1 gives one marker frame at the
decision at which it would begin, exactly as a line that the window check
drops, with the owed markers after it. A dropped line gives one marker
whatever the bit, and with the bit clear a line of length 0 still gives no
frame, so every earlier run gives the same output. The interface
specification (sections Registers and Line order and the buffer window) gives
the rule.

The change is made in metal alone on release 1.3's routed layout, with the
spare cells that release 1.3 placed: no cell is added, removed, moved or
resized, and the Metal5, TopMetal1 and TopMetal2 masks and their vias are
reused. The RTL, model, case and testbench change is a second patch,
`eco/marker/empty_marker.patch`, applied after the output shift patch to a
copy in `build/eco3/src`. The patch table `eco/marker/patch.tsv` maps the two
new registers and the new logic onto eight spares, and the stages in
`eco/marker/` check the table, move the listed pins, route only the changed
nets between Metal2 and Metal4 with every other net's wiring fixed, splice the
new wiring into release 1.3's layout and check it (the plan, section Empty
marker ECO). Its level is `whitebeam-eco3` (`signoff/whitebeam_eco3.toml`),
with the same locked limits, a frozen table from release 1.3's layout that
holds the base layers, the clock tree and the upper masks, the kit's extra
DRC rules and goals committed from the plan before the ECO ran.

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

Release 1.4's figures come from run R17 at commit a2caa2c
([runs/r17_release.rst](runs/r17_release.rst)): a clean clone built into an
empty folder with `make signoff SIGNOFF_FLAGS=--record THREADS=8`, which
rebuilt release 1.1 and the three ECOs and signed off all four levels (PASS
each, 159 minutes), then the release run of `whitebeam-eco3` (PASS, record
19 of 19) and `make release-checks-eco3` (21 passed, 0 failed) on that
build. R17's layouts equal R16's byte for byte, and its ECO picture and drop
maps equal R16's files, which the table names. Commit e21bca3, after the
`release-1.4` tag, makes the ECOs' route check stop on a missing design rule
report; `make eco`, `make eco2` and `make eco3` rerun on it in the working
build give the same `final.def` and `final.v` for all three ECOs (so the GDS
stages were not redone), and no sign-off was run on it. Release 1.3's
figures come from run R13 at commit 9ae1bcd
([runs/r13_clean_rebuild.rst](runs/r13_clean_rebuild.rst)), whose pictures
are R12's. Runs are recorded in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Release 1.4 (R17) | Release 1.3 (R13) |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | setup +0.350 ns (goal +0.34 ns), worst of `func`, `shift` and `mbist` at the slow, typical and fast corners | +0.350 ns (goal +0.35 ns; `half_data[0]/RESET_B`) |
| Hold | clean at both corners | +0.110 ns (goal +0.10 ns) | +0.110 ns |
| Throughput | at most 4.0 core cycles per set | 3.997 | 3.997 |
| Read address to output pins | at most 16 core cycles | 9 core cycles (`make eco3-latency-check`, patched RTL) | 9 |
| Standard cells | about 32,000 (64,000 allowed) | 30,199 synthesized; 42,462 placed (goal 42,462, none added) | 30,126 synthesized; 42,462 placed |
| Metal-only change | no cell added, removed, moved or resized; Metal5 and above unchanged | 0 cells added, removed, resized or moved; 28 nets routed again (10 of them keep their wiring and gain a branch); 2.87 mm of new wire on Metal2 to Metal4 (run R14's trial, whose layout R17's equals); frozen check 13 of 13 | 229 cells removed, 426 added; 1,366 nets routed again |
| Spare cells | about 500 in about 50 clusters, one within about 150 um of every cell | 8 of 660 used (2 flip-flops, 2 MUX2, XOR2, AND2, NOR2, INV) in clusters 21 to 23, each within 193 um of its loads | 660 in 60 clusters, every cell within 179 um |
| Masks that differ from release 1.3 | Metal1 to Metal4 and Via1 to Via3 at most | Metal2, Metal3, Metal4 (drawing and fill), Via1, Via2, Via3 (mask list) | - |
| Utilization (cells and macros over the core) | 56% | 55.8% | 55.8% |
| Static IR drop at the virus load | 1.6% per rail (2% at 1.25 times the power) | VDD 4.74 mV, VSS 3.91 mV, maps `runs/r16_ir_vdd.png`, `runs/r16_ir_vss.png` | VDD 4.74 mV, VSS 3.91 mV |
| Power of the virus window | at most 111.0 mW (ECO goal) | 110.45 mW at the typical corner | 110.43 mW |
| DRC, LVS, antennas | none | 0 markers with the kit's extra rules, LVS clean, 0 antenna faults (the strict SRAM antenna deck: 0 markers) | 0 markers with the kit's extra rules, LVS clean, 0 antenna faults |
| Memory self-test | passes on all twelve SRAMs in the final netlist | passes in the sign-off's gate-level runs of the final netlist | the same |

## Status

Release 1.4 is released and tagged `release-1.4` on the commit that records
run R17. In R17 a clean `make signoff` signed off all four levels
(`whitebeam`, `whitebeam-eco`, `whitebeam-eco2` and `whitebeam-eco3`, SIGNOFF
PASS each), the release run of `whitebeam-eco3` passed with the record
check, and `make release-checks-eco3` passed on the same build. Release 1.3
is tagged `release-1.3` on the commit that records run R13, and release 1.2
`release-1.2` on the one that records runs R08 and R09 (cafd366). No item is
pending (there is no `signoff/pending` file).

* Closed in release 1.4: the bit and rule in the interface specification,
  the patch with the RTL, model, cases and model tests, the new cases in the
  `output_shift` run (they fail on release 1.3's RTL), the cone comparison
  with the spare map (2 new registers, 1 changed endpoint; seen to stop on a
  swapped and on a NAND2 mapping), the checked patch table (seen to stop on
  a far spare and on a gated clock leaf), the metal-only stages with the
  frozen check, the level with its goals, CI benching the patched copy, the
  review rows M1 to M4, the release checks with the mask list, and runs R14
  to R17.
* Two sign-offs side by side fit in memory; three did not (runs R15 and
  R16), so `make signoff` runs two at a time (`SIGNOFF_SIDE_BY_SIDE`, 2 by
  default). Signing off the four levels takes about 2 hours 40 minutes at
  that setting on 15 cores (R17).
* Departure from the plan: `u_command_fifo.read_payload[15]` is the only net
  that carries bit 15 of the command, and its released wiring has Metal5 and
  Via4. The table taps it with a branch and keeps every released wire; the
  frozen check and the mask list show Metal5 unchanged.
* Weakness: a branch starts at the kept net's nearest pin, not at its
  nearest wire, so some branches are longer than they need be (the longest,
  on `net4294`, spans 368 um between its two pins, in the branch list
  `build/eco3/reports/branches.tsv` of run R17).
* Weakness: the level's worst setup endpoint is still `half_data[0]/RESET_B`
  near the goal (see the table); a later metal change near the `core_clk`
  trunk ahead of the core reset synchronizer can break it. The new wires
  stay in the middle of the core, away from that trunk.
* Weakness: the release checks of release 1.4 (`eco/marker/release.mk`)
  repeat the shape of release 1.3's (`eco/shift/release.mk`) instead of sharing one
  definition, so a fix to one must be carried to the other by hand.
* Mutants: 26 of 30 and 18 of 20 at every level, the same six survivors.
  Survivor 3 lies in line control, which the patch changes; the argument in
  `tb/README.rst` covers the empty marked line too.
* Still open from release 1.3: the baseline stage's own arrival listing
  beside the flow's per-corner clock table, RC resistance corners (the
  sign-off scales capacitance only, by 1.12 and 0.88), and from release 1.2
  the hold cells on 305 of the 344 echo SRAM self-test write pins, the
  self-test data into the table SRAMs at 2.22 ns of setup in `mbist`, and quad
  fences.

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
| `eco/` | the hold recovery ECO; `eco/shift/` the output shift ECO and `eco/marker/` the empty marker ECO: their patches, stages, settings and checks |
| `scripts/` | the floorplan check, the layout picture and the check runner |
| `signoff/` | the sign-off configurations of release 1.1 and of the three ECOs, their shared settings and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

The test command is `bash .ci/run`, which installs what the checks use and
runs `make ci`. Other targets: `make synth`, `make layout THREADS=8`,
`make route THREADS=8` (clock tree, routing, fill, seal ring and GDS of
release 1.1), `make signoff` (the whole sign-off of release 1.1, then the
three ECO layouts in turn and their whole sign-offs side by side, two at a
time unless `SIGNOFF_SIDE_BY_SIDE` says otherwise),
`make eco THREADS=8` (the ECO alone, once release 1.1 is signed off),
`make eco-signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_OUT=build/signoff/eco_release`
(a release run of the ECO),
`make release-checks` (every own check of the ECO's layout, counted, with the
hand-off views in `build/handoff/`), `make eco-report` (the ECO's timing
against the sign-off's and its cells by endpoint class), `make eco-check-fails`
(the ECO's hold check seen to fail on a bad table),
`make handoff LAYOUT_DIR=build/eco` (GDS, netlist, LEF, Liberty and SPEF per
corner, SDC per mode and the pin list of release 1.2), `make equivalence`,
`make early`, `make function-checks`, `make bist-stuck`, `make eco2 THREADS=8` (the output shift ECO, after the hold recovery ECO), `make eco2-signoff`, `make eco2-bench`, `make eco2-cones-fails` and `make release-checks-eco2` (every own check of release 1.3), `make eco3 THREADS=8` (the empty marker ECO, after the output shift ECO), `make eco3-signoff`, `make eco3-frozen` (the frozen check alone, for a routed trial), `make eco3-bench`, `make eco3-table-fails`, `make eco3-cones-fails` and `make release-checks-eco3` (every own check of release 1.4, with the mask list).
Every result is rebuilt under `build/`, which is never committed.

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python
3 with pytest. The synthesis, layout, simulation and equivalence tools and
the steps each one runs are listed in [tools/README.rst](tools/README.rst).
