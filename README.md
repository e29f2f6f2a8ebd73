# Whitebeam-RBF

Whitebeam-RBF is a 16-channel dynamic-focus ultrasound receive beamformer chip
in IHP SG13G2. It stores the samples of 16 ADC channels in eight two-port
SRAMs, reads each channel back at the line depth plus a focusing delay that a
decompressor rebuilds from compact tables in four single-port SRAMs, weights
the samples and sums them into one 20-bit beam sample every four cycles of its
115 MHz core clock. The chip has about 30,000 standard cells, twelve SRAMs and
a ring of 96 pads, and a 64-element system uses four of them.

![Routed layout](runs/r08_routed.png)

The picture shows run R08, release 1.2: the pad ring with its bond pads, the
four rows of echo and table SRAMs and the routed standard cells between them.

## Targets and results

Release 1.2 is an ECO on the routed layout of release 1.1. It removes the
hold buffers and delay cells that the routed layout does not need, downsizes
others, and removes the SRAM antenna diodes that stand on nets no longer
reaching an SRAM, with the RTL, constraints and flow of release 1.1 left as
they are (see the plan, section Hold recovery ECO). The GDS of release 1.2 is
the ECO's. The figures come from run R08, a clean clone built into an empty
folder with `make signoff SIGNOFF_FLAGS=--record THREADS=8`. Its release 1.1
stages ran at commit 0c4ee47 and its ECO stages and the ECO's sign-off at
commit 3806a22, which differs from 0c4ee47 only in `eco/` and the ECO's goal
(see [runs/r08_eco_rebuild.rst](runs/r08_eco_rebuild.rst)). Both levels give
SIGNOFF PASS. Release 1.1's figures (run R05, equal in R08) stand beside
them for comparison. Runs are recorded in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Release 1.2 (R08) | Release 1.1 (R05) |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | setup +0.361 ns, worst of `func`, `shift` and `mbist` at the slow, typical and fast corners | +0.361 ns |
| Hold | clean at both corners | +0.111 ns, worst mode and corner | +0.110 ns |
| SRAM read-port setup, slow corner (own routed report) | at least 3.0 ns (ECO target) | 5.73 ns in `func`, 4.06 ns in `mbist` | 1.68 ns in both |
| Throughput | at most 4.0 core cycles per set | 3.997 | 3.997 |
| Read address to output pins | at most 16 core cycles | 9 core cycles (`make latency-check`, RTL) | 9 |
| Standard cells | about 32,000 (64,000 allowed) | 29,935 synthesized with 16 multipliers; 41,496 placed | 43,946 placed |
| Hold buffers, delay cells, diodes | as few as hold and antennas need (ECO target) | 1,043, 328, 1,889 | 1,112, 783, 3,815 |
| Utilization (cells and macros over the core) | 56% | 55.5% | 55.9% |
| Core and die outline | square, fixed at RTL freeze | core 2,001.12 x 2,003.40 um, die 2,733 x 2,733 um | the same |
| Static IR drop at the virus load | 1.6% per rail (2% at 1.25 times the power) | VDD 4.72 mV (0.39%), VSS 3.90 mV (0.32%), typical corner, 82.9 mW of core power | VDD 4.74 mV, VSS 3.91 mV |
| Power of the virus window | no more than release 1.1 (ECO target) | 110.23 mW at the typical corner | 110.51 mW |
| Register clock spread from the mean (own check) | at most 0.30 ns | 0.216 ns on `core_clk`, 0.162 ns on `adc_clk` (slow) | 0.216 ns, 0.170 ns |
| DRC, LVS, antennas | none | 0 markers with the kit's extra rules, LVS clean, 0 antenna faults, 0 markers in the strict SRAM antenna deck | 0 markers without the extra rules |
| Memory self-test | passes on all twelve SRAMs in the final netlist | passes in the gate-level run of the final netlist; stuck cells found in the right SRAMs | the same |

### Exit criteria

| Criterion | State | Run |
|---|---|---|
| IR target met on the final routed database, drop maps before and after each hot-spot fix | met: 0.39% against 1.6%, no hot spot needed a fix (maps `runs/r08_ir_vdd.png`, `runs/r08_ir_vss.png`) | R08 |
| Setup and hold clean in all three modes at the slow and fast corners after the last grid or clock-tree change | met: setup +0.361 ns, hold +0.111 ns | R08 |
| Self-test passing on all twelve SRAMs in simulation of the final netlist | met | R08 |
| GDS with seal ring and fill signing off | met: SIGNOFF PASS with the kit's extra DRC rules, and with the release bars | R08, R09 |

This is release 1.2, tagged `release-1.2` on the commit that records runs R08
and R09. The release run R09, with the sign-off's release bars on the ECO
level of R08's build, gives SIGNOFF PASS with nothing pending, and
`make release-checks`, which now reads the ECO's database, netlist, GDS and
sign-off, passed all 13 of its checks on that build, including `make handoff`,
which wrote every hand-off view from the ECO's layout. Release 1.1 (commit
4d1db1c, runs R05 and R06) is superseded, and make still rebuilds its
layout, which `make signoff` signs off before the ECO.

The design is signed off: both levels give SIGNOFF PASS in run R08,
`signoff/pending` holds no row, and every own check passes.

* Closed: specification, reference model, RTL of every unit at full size,
  self-checking testbench (eleven runs, bit-exact against the model, 99.7% of
  lines covered, 26 of 30 mutants caught, the survivors argued in
  `tb/README.rst`), constraints for the `func`, `shift` and `mbist` modes,
  synthesis, the layout flow with the frozen outline, a clock tree whose
  falling-edge, gated, SRAM read and SRAM write branches are tapped at the
  level their sinks need, echo SRAM writes on the falling edge of `adc_clk`
  with no hold buffer on their functional write pins, global routing with
  the gaps between the SRAMs opened, fill, seal ring and GDS, the hold
  recovery ECO with its own sign-off (frozen start, extra DRC rules, its own
  goals), the whole sign-off of both levels, and the own checks
  (equivalence, scan shift through all eight chains, no unknown control
  output after reset, utilization, clock spread, read latency, virus items,
  strict antenna deck, hand-off read-back), run on the ECO's layout.
* Open: hold buffers and delay cells on 305 of the 344 echo SRAM self-test
  write pins (314 in release 1.1), whose cause is the self-test write clock
  reaching those SRAMs only about 0.1 ns ahead of the self-test registers and
  whose fix lies in the clock tree; parasitics and timing models at the
  maximum and minimum RC corners (the flow has one set of extraction rules;
  the ECO's own check scales the nominal extraction as the sign-off does);
  the self-test data broadcast into the table SRAMs at 2.22 ns of setup in
  `mbist` (a 17-stage repeater chain that no hold cell change can shorten);
  quad fences (left out because the line control's broadcasts then miss
  timing); and the mutant check at its bar (26 of 30).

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
| `eco/` | the hold recovery ECO: its stages, settings and reports |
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
`make early`, `make function-checks` and `make bist-stuck`.
Every result is rebuilt under `build/`, which is never committed.

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python
3 with pytest. The synthesis, layout, simulation and equivalence tools and
the steps each one runs are listed in [tools/README.rst](tools/README.rst).
