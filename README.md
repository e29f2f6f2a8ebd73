# Whitebeam-RBF

Whitebeam-RBF is a 16-channel dynamic-focus ultrasound receive beamformer chip
in IHP SG13G2. It stores the samples of 16 ADC channels in eight two-port
SRAMs, reads each channel back at the line depth plus a focusing delay that a
decompressor rebuilds from compact tables in four single-port SRAMs, weights
the samples and sums them into one 20-bit beam sample every four cycles of its
115 MHz core clock. The chip has about 30,000 standard cells, twelve SRAMs and
a ring of 96 pads, and a 64-element system uses four of them.

![Routed layout](runs/r05_routed.png)

The picture shows run R05: the pad ring with its bond pads, the four rows of
echo and table SRAMs and the routed standard cells between them.

## Targets and results

The figures come from run R05, a rebuild of every result from a clean
checkout of commit 4d1db1c followed by a whole sign-off run in every mode at
every corner, which gave SIGNOFF PASS. The RTL was frozen at commit 90370cd
and changed once since, in commit 5787440, to write the echo SRAMs on the
falling edge of `adc_clk` (reason in that commit and in
[runs/r05_clean_rebuild.rst](runs/r05_clean_rebuild.rst)). Runs are recorded
in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | setup +0.361 ns, worst of `func`, `shift` and `mbist` at the slow, typical and fast corners | R05 |
| Hold | clean at both corners | +0.110 ns, worst mode and corner | R05 |
| Throughput | at most 4.0 core cycles per set | 3.997 | R05, `test=workload` |
| Read address to output pins | at most 16 core cycles | 9 core cycles, every depth of nine bench runs | R05, `make latency-check` |
| Standard cells | about 32,000 (64,000 allowed) | 29,935 synthesized with 16 multipliers; 43,946 placed with scan, clock tree and repair | R05 |
| Utilization (cells and macros over the core) | 56% | 55.9% | R05 |
| Core and die outline | square, fixed at RTL freeze | core 2,001.12 x 2,003.40 um, die 2,733 x 2,733 um (7,469,289 um2) | R05 |
| Static IR drop at the virus load | 1.6% per rail (2% at 1.25 times the power) | VDD 4.74 mV (0.40%), VSS 3.91 mV (0.33%), typical corner, 83.2 mW of core power | R05 |
| Power of the virus window | | 110.5 mW at the typical corner | R05 |
| Register clock spread from the mean (own check) | at most 0.30 ns | 0.216 ns on `core_clk`, 0.170 ns on `adc_clk` (slow) | R05 |
| DRC, LVS, antennas | none | 0 markers, LVS clean, 0 antenna faults, 0 markers in the strict SRAM antenna deck | R05 |
| Memory self-test | passes on all twelve SRAMs in the final netlist | passes in the gate-level run of the final netlist; stuck cells found in the right SRAMs | R05, `test=mbist` |

### Exit criteria

| Criterion | State | Run |
|---|---|---|
| IR target met on the final routed database, drop maps before and after each hot-spot fix | met: 0.40% against 1.6%, no hot spot needed a fix (maps `runs/r05_ir_vdd.png`, `runs/r05_ir_vss.png`) | R05 |
| Setup and hold clean in all three modes at the slow and fast corners after the last grid or clock-tree change | met: setup +0.361 ns, hold +0.110 ns | R05 |
| Self-test passing on all twelve SRAMs in simulation of the final netlist | met | R05 |
| GDS with seal ring and fill signing off | met: SIGNOFF PASS, and with the release bars | R05, R06 |

This is release 1.1, tagged `release-1.1` on the commit that records runs
R05 and R06. Its design, constraints and flow are those of commit 4d1db1c,
which R05 built from a clean checkout. A later commit tidied the clock tree
script, and its tree stage gives a database byte-identical to R05's. The release run R06, with the
sign-off's release bars on the build of R05, gives SIGNOFF PASS with nothing
pending, and `make release-checks` on that build passed all 13 of its checks,
including `make handoff`, which wrote every hand-off view. Release 1.0
(commit 581459e, runs R03 and R04) is superseded.

The design is signed off: run R05 gives SIGNOFF PASS from a clean rebuild,
`signoff/pending` holds no row, and every own check passes
(`make release-checks`, which runs `make own-checks`, on the same build).

* Closed: specification, reference model, RTL of every unit at full size,
  self-checking testbench (eleven runs, bit-exact against the model, 99.7% of
  lines covered, 26 of 30 mutants caught, the survivors argued in
  `tb/README.rst`), constraints for the `func`, `shift` and `mbist` modes,
  synthesis, the layout flow with the frozen outline, a clock tree whose
  falling-edge, gated, SRAM read and SRAM write branches are tapped at the
  level their sinks need, echo SRAM writes on the falling edge of `adc_clk`
  with no hold buffer on their functional write pins, global routing with
  the gaps between the SRAMs opened (23 tracks over the adjusted capacity,
  from 2,674 in R03), fill, seal ring and GDS, the whole sign-off, and
  the own checks (equivalence, scan shift through all eight chains, no
  unknown control output after reset, utilization, clock spread, read
  latency, virus items, strict antenna deck, hand-off read-back).
* Open: parasitics
  and timing models at the maximum and minimum RC corners (the flow has one
  set of extraction rules), the kit's extra DRC rules (left out at this size,
  as at a release), hold buffers and delay cells on 314 of the 344 echo SRAM
  self-test write pins, delay cells on SRAM read-port inputs that the hold
  repair after the tree adds from late tap estimates and routed timing does
  not need, SRAM antenna diodes placed before the nets are split by repair,
  quad fences (left out because the line control's broadcasts then miss
  timing), and the mutant check at its bar (26 of 30).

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
| `scripts/` | the floorplan check, the layout picture and the check runner |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

The test command is `bash .ci/run`, which installs what the checks use and
runs `make ci`. Other targets: `make synth`, `make layout THREADS=8`,
`make route THREADS=8` (clock tree, routing, fill, seal ring and GDS),
`make handoff` (GDS, netlist, LEF, Liberty and SPEF per corner, SDC per mode
and the pin list in `build/handoff/`), `make signoff` (the whole sign-off),
`make signoff SIGNOFF_FLAGS="--release"` (a release run),
`make release-checks` (every own check after the sign-off, counted),
`make equivalence`, `make early`, `make function-checks` and `make bist-stuck`.
Every result is rebuilt under `build/`, which is never committed.

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python
3 with pytest. The synthesis, layout, simulation and equivalence tools and
the steps each one runs are listed in [tools/README.rst](tools/README.rst).
