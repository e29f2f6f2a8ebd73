# Whitebeam-RBF

Whitebeam-RBF is a 16-channel dynamic-focus ultrasound receive beamformer chip
in IHP SG13G2. It stores the samples of 16 ADC channels in eight two-port
SRAMs, reads each channel back at the line depth plus a focusing delay that a
decompressor rebuilds from compact tables in four single-port SRAMs, weights
the samples and sums them into one 20-bit beam sample every four cycles of its
115 MHz core clock. The chip has about 30,000 standard cells, twelve SRAMs and
a ring of 96 pads, and a 64-element system uses four of them. Release 1.6 is
release 1.4's part with three RTL fixes, laid out afresh on the same die and
pins, and release 1.5 a second part from the same die and package, a 130 MHz
grade for 27 MS/s ADCs with the same fixes.

| Release | What it is | Commit | Tag |
|---|---|---|---|
| 1.1 | the chip, 115 MHz | the layout that `make route` rebuilds | - |
| 1.2 | hold recovery ECO on release 1.1 | cafd366 | `release-1.2` |
| 1.3 | output shift ECO on release 1.2 | 8b908bb | `release-1.3` |
| 1.4 | empty-line marker, metal-only ECO on release 1.3 | 8b91df3 | `release-1.4` |
| 1.5 | 130 MHz grade with release 1.4's function and release 1.6's fixes | f4f307f, run R26 (not released, see Status) | - |
| 1.6 | release 1.4's function with three RTL fixes, laid out afresh, 115 MHz | 5e30fac, run R27 (not released, see Status) | - |

A fresh clone carries no tags, so the table names each release's commit.

![Routed layout](runs/r12_routed.png)

The picture shows release 1.3 (run R13, whose layout equals run R12's byte
for byte, so the picture is R12's file): the pad ring with its bond pads, the
four rows of echo and table SRAMs and the routed standard cells between them.
[runs/r12_spares.png](runs/r12_spares.png) marks the 60 spare cell clusters
on the same layout, and [runs/r16_marker.png](runs/r16_marker.png) the
spares and new wires of release 1.4's metal-only ECO.

## Release 1.6: three RTL fixes

![Routed layout of release 1.6](runs/r27_routed.png)

Release 1.6 carries release 1.4's function, pins, pin order and register map
with three faults of releases 1.1 to 1.4 fixed, so it drops into release 1.4's
board:

* A line whose lag lies from 32,768 to 32,767 + `D`, so that the window
  check finds its base ahead of the writer, begins and waits for set
  `B + D`, as the interface specification (section Line order and the
  buffer window) requires. Releases 1.1 to 1.4 read such a line at once from
  old sets and mark nothing.
* A falling `rst_n` can only lower the table SRAMs' enables, so every table
  word keeps its value except the word of a table write under way, which is
  written, kept or, where the reset falls inside the SRAM's setup or hold
  window, left corrupt. In releases 1.1 to 1.4 the address and write data
  registers clear as soon as `rst_n` falls, so a reset during a table access
  can write a partly cleared word into the set in use.
* Lines run back to back whenever the pending line's start ends at least 160
  core cycles before the running line's last sample leaves, with table writes
  streaming or not. Releases 1.1 to 1.4 take a table write ahead of the
  pending line's table reads, and one taken 13 to 21 core cycles before the
  running line's end costs an idle frame.

The fixes are two diffs, applied after both ECO patches to a copy in
`build/f115/src` (`make f115-source`). `fixes/base_ahead_table_reset.patch`
carries the window fix, the reference model (which had the same fault in its
window rule), five cases of bases ahead of the writer in the `output_shift`
run, on which release 1.4 fails and release 1.6 passes, and the model tests.
`fixes/table_write_hold.patch` carries the table port: the enable registers
keep their asynchronous reset, the address and write data registers have
none, and while a line is pending a table write waits in a holding register
for a cycle without table reads, with the command dispatch holding the next
packet meanwhile. The structural check `scripts/check_sram_inputs.py` traces
every input of the table SRAMs back to its registers and fails where a
register behind an enable has no asynchronous clear, or a register behind any
other input has a reset of any kind, synchronous ones included: `make
sram-inputs-fails` sees it fail on release 1.1's netlist and on release
1.6's sources before the table port mend, and `make f115-sram-inputs` and
`f115-sram-inputs-final` pass on release 1.6's synthesized and final
netlists. The line boundary case (`tests/line_gap/`) runs 95 back-to-back
lines with a step at every depth and table writes at every lead before each
line's end: `make f115-line-gap` passes with no idle frame, and `make
f115-line-gap-fails` sees it fail on the sources before the mend. The fixes
add flip-flops and change resets across the line control, the four table
controllers and the command dispatch, so release 1.6 is laid out afresh from
RTL with the release's flow rather than as a metal change (the plan, section
Release 1.6). Its settings are `f115/settings.tcl`: hold into the SRAM
inputs is repaired on the routed taps, the clock gates aim at the registers'
mean once the SRAM taps are in place, the final DEF lists each net's
paths in an order that the sign-off's reader joins (run R25), and the two
core supply rings stand 5 um apart, as the grade's, so that their 10 um
TopMetal2 sides keep the kit's rule TM2.bR (`make wide-space`). Its level
`whitebeam-f115` (`signoff/whitebeam_f115.toml`) has the release's locked
limits, modes and crossings, a frozen table from release 1.4's final DEF that
keeps ports, pins, pin order and outline, the kit's extra DRC rules and goals
committed from its first run before its first whole sign-off. No ECO or
metal-change script was written for the fixes or for the ring space, each of
which took a new layout, so none is kept outside the build.

Figures from run R27 (whole sign-off of `whitebeam-f115` with `--record` in
the working build at commit 5e30fac, on the layout with the rings 5 um
apart: SIGNOFF PASS with 30 checks passed, which `runs/signoff.csv` records,
and `make release-checks-f115`,
[runs/r27_f115_rings.rst](runs/r27_f115_rings.rst));
[runs/r27_spares.png](runs/r27_spares.png) marks its spare clusters:

| Target | Specification or goal | Release 1.6 (R27) |
|---|---|---|
| Core clock | 115 MHz (8.695 ns); setup at least +0.05 ns (goal) | +0.630 ns, worst of `func`, `shift` and `mbist` at the slow, typical and fast corners (`u_core_reset_sync.stage_second` to the falling-edge `half_data[9]`'s reset) |
| Hold | at least +0.04 ns (goal) | +0.119 ns (fast corner, `mbist`: `u_bist.data_even` to `u_echo_3` `A_BIST_DIN[14]`) |
| Throughput | at most 4.0 core cycles per set | 4.000; the line boundary case 4.000 with no idle frame (`make f115-line-gap`) |
| Read address to output pins | at most 16 core cycles | 9 core cycles, 78.3 ns (`make f115-latency-check`) |
| Standard cells | placed at most 44,100 (goal) | 27,995 synthesized (sign-off's count); 42,236 placed |
| Utilization | 56% within one point | 55.46% |
| Power of the virus window | at most 114.0 mW (goal) | 109.54 mW at the typical corner |
| Static IR drop at the virus load | 1.6% per rail | VDD 4.62 mV (0.39%), VSS 3.77 mV, maps `runs/r27_ir_vdd.png`, `runs/r27_ir_vss.png` |
| `core_clk` spread from the mean | at most 0.30 ns (own check) | 0.260 ns at the slow corner, 0.161 ns fast |
| Delay cells on SRAM pins | none in chains | 261 of the 344 echo self-test write pins, 9 of the 88 self-test read pins, 116 of the 176 table self-test pins and 5 table read and write pins, behind one each (`flow/report_sram_pins.tcl`; run R25's layout as rebuilt in run R26: 202, 9, 100 and 5, see Known issues) |
| Table SRAM input registers | enables cleared asynchronously, every other input without reset | 76 traced, 8 enable registers cleared, none failed (`f115-sram-inputs` and `-final`); release 1.1: 68 failed, release 1.6 before the mend: 44 |
| Bases ahead of the writer | no sample until set `B + D` is written | the `output_shift` run passes (release 1.4 fails it) |
| Spare cells | about 60 clusters, every cell within about 180 um | 58 clusters, 638 cells with their tie cells, every cell within 179 um |
| Pins | release 1.4's | the frozen check (ports, pins, pin order, outline) |
| Mutants | the sign-off's bars | 26 of 30 and 17 of 20 |
| DRC, LVS, antennas | none | 0 markers with the kit's extra rules, LVS clean (23 of 23), 0 antenna faults (the strict SRAM antenna deck: 0 markers) |
| TopMetal2 space beside wide lines (the kit's TM2.bR) | 5.0 um beside a line wider than 5.0 um over more than 50 um | 0 markers (`make wide-space`; run R25's layout: 2); the sign-off's deck does not measure it (see Known issues) |

## Release 1.5: the 130 MHz speed grade

![Routed layout of the 130 MHz grade](runs/r26_f130_routed.png)

Release 1.5 runs `core_clk` at 130 MHz (7.692 ns) and takes a 27 MS/s ADC
(`adc_clk` 18.518 ns on both edges), with release 1.4's function, pins, pin
order and register map and release 1.6's fixes, so it drops into the same
board. The interface
specification (section 130 MHz grade) restates every figure that moves. The
grade is laid out afresh from RTL on release 1.1's die, outline, pad ring and
floorplan, in `build/f130`, and releases 1.1 to 1.4 stay as they were.

Its sources are release 1.4's (release 1.1's files with both ECO patches)
with release 1.6's fixes, plus one diff, `f130/grade.patch`, which
`make f130-source` applies to a copy
in `build/f130/src` and which may not touch the locked testbench, cases or
model. A trial of release 1.4's function at the grade's clocks (run R18)
showed that none of the rounding, broadcast and register paths that the plan
expected to fail does so when laid out afresh, so the diff only gives the
core's falling-edge registers a falling-edge third reset stage, which gives
their recovery a whole cycle. What failed was the self-test broadcast behind
delay cells, and the flow's answer lies in layout (the plan, section 130 MHz
grade, and run R19): hold into the SRAM inputs is repaired only on the routed
taps, each SRAM's clock is tapped 0.9 ns ahead of its own read capture
registers, spare clusters are placed after detailed placement, clock gates
take smaller tap buffers, a routed ECO stage repairs what the extraction
of the repaired routes still misses, and the two core supply rings stand
5 um apart, so that their 10 um TopMetal2 sides keep the kit's rule TM2.bR
(`make wide-space`), as in release 1.6; releases 1.1 to 1.4 keep 2 um
(see Known issues). The grade's settings are
`f130/settings.tcl`, its constraints `constraints/f130/`, its cases at its
clocks `f130/cases/`, and its level `whitebeam-f130`
(`signoff/whitebeam_f130.toml`), with its own locked limits, a frozen table
from release 1.4's final DEF that keeps ports, pins, pin order and outline,
the kit's extra DRC rules and goals committed from the plan before its first
whole sign-off. [runs/r26_f130_spares.png](runs/r26_f130_spares.png) marks its spare
clusters.

Figures from run R26 (whole sign-off of `whitebeam-f130` with `--record` in
the working build at commit f4f307f, on the layout with the rings 5 um
apart: SIGNOFF PASS with 30 checks passed, which `runs/signoff.csv` records,
and `make release-checks-f130`,
[runs/r26_wide_space.rst](runs/r26_wide_space.rst)):

| Target | Specification or goal | Release 1.5 (R26) |
|---|---|---|
| Core clock | 130 MHz (7.692 ns); setup at least +0.05 ns | +0.414 ns, worst of `func`, `shift` and `mbist` at the slow, typical and fast corners (`u_core_reset_sync.stage_second` to the reset of `gen_pair[7].u_echo_reader` `read_address[3]`) |
| Hold | at least +0.05 ns | +0.106 ns (fast corner) |
| Throughput | at most 4.0 core cycles per set | 4.000 (the grade's workload at 27 MS/s) |
| Read address to output pins | at most 16 core cycles | 9 core cycles, 69.2 ns (`make f130-latency-check`) |
| Standard cells | placed at most 46,750 (goal) | 28,027 synthesized (sign-off's count); 42,753 placed |
| Utilization | 56% within one point | 55.68% |
| Power of the virus window | at most 125.0 mW (goal) | 124.51 mW at the typical corner |
| Static IR drop at the virus load | 1.6% per rail | VDD 5.22 mV (0.43%), VSS 4.19 mV |
| SRAM clock advance over the read captures | the plan's 0.9 ns at the slow corner | 0.94 to 1.31 ns slow, 0.38 to 0.56 ns fast, every SRAM |
| `core_clk` spread from the mean | at most 0.30 ns (own check) | 0.407 ns at the slow corner (missed), 0.199 ns fast |
| Delay cells on SRAM pins | none in chains | 207 of the 344 echo self-test write pins and 29 of the 88 self-test read pins (two in a chain on one of each), 70 of the 176 table self-test pins, 19 table and 2 echo read pins behind one each (`flow/report_sram_pins.tcl`; run R25's layout: 57, 9, 0, 19 and 7) |
| Spare cells | about 60 clusters, every cell within about 180 um | 63 clusters, 693 cells with their tie cells, every cell within 176 um |
| Pins | release 1.4's | 96 of 96 equal (`f130-pin-compare`) and the frozen check |
| Mutants | the sign-off's bars | 26 of 30 and 16 of 20 |
| DRC, LVS, antennas | none | 0 markers with the kit's extra rules, LVS clean (23 of 23), 0 antenna faults (the strict SRAM antenna deck: 0 markers) |
| TopMetal2 space beside wide lines (the kit's TM2.bR) | 5.0 um beside a line wider than 5.0 um over more than 50 um | 0 markers (`make wide-space`); the sign-off's deck does not measure it (see Known issues) |

## Release 1.4: empty-line marker

Release 1.4 lets an empty line ask for a marker. Bit 15 of the register at
`0x00` is `EMPTY_MARKER` (reset 0), written with `LINE_LENGTH`, and a line
copies it with the length when its line start reaches the core. A line whose
copied length is 0 and whose copied bit is 1 gives one marker frame at the
decision at which it would begin, exactly as a line that the window check
drops, with the owed markers after it. A dropped line gives one marker whatever
the bit, and with the bit clear a line of length 0 that the window check passes
still gives no frame, so every earlier run gives the same output. The interface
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
| Throughput | at most 4.0 core cycles per set | 4.000 (run R22) | 4.000 (run R22) |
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

Release 1.6 and release 1.5, the 130 MHz grade, carry the table port mend
and stand their core rings 5 um apart. Release 1.6 is laid out and signed
off in the working build in run R27, and the grade in run R26.
`whitebeam-f115` (R27) and `whitebeam-f130` (R26) each give SIGNOFF PASS
with 30 checks passed, recorded in `runs/signoff.csv`. Neither is released: the clean rebuild of all six levels
with `make signoff`, the release runs and the tags are still to be done. Release 1.4 is released and tagged `release-1.4`
on commit 8b91df3, which records run R17, in which a clean `make signoff`
signed off its four levels, its release run passed with the record check and
`make release-checks-eco3` passed. Release 1.3 is tagged `release-1.3` on
8b908bb (run R13) and release 1.2 `release-1.2` on cafd366 (runs R08 and
R09). Release 1.1 signs off again in run R23 (SIGNOFF PASS, 29 passed,
`final.def` byte-equal). `signoff/pending` lists the grade's clock spread
miss below, and the section Known issues the rule that the sign-off's deck
does not measure, which releases 1.1 to 1.4 break.

* Faults of releases 1.1 to 1.4, fixed in releases 1.5 and 1.6: a line whose
  lag lies from 32,768 to 32,767 + `D` reads old sets at once, a reset during
  a table access can write a partly cleared word into the table set in use,
  and a table write taken in the running line's last frames can cost an idle
  frame between back-to-back lines. The integration notes (sections Reset
  and Open items) tell you how to use those releases around them.
* Throughput: the bench counts the last measured sample's own frame and
  reads 4.000 core cycles per set on every level (run R22). The line
  boundary case reads 4.000 with no idle frame on release 1.6 and 4.007 with
  11 idle frames on release 1.1 and on release 1.6's sources before the
  table port mend (run R25).
* Own checks: `make release-checks-f115` gives 30 passed and 0 failed (run
  R27), and `make release-checks-f130` 29 passed and 1 failed
  (`f130-check-clocks`, the clock spread below; run R26).
* Miss: the project's own clock check finds the grade's `core_clk` registers
  spread 0.407 ns from their mean at the slow corner, over its bound of 0.30
  ns (run R26; 0.414 ns in run R25, 0.499 ns in run R24). Release 1.6 passes it at 0.260 ns (run R27),
  since its clock gates aim at the registers' mean once the SRAM taps are in
  place. The grade keeps the old aim, and the new one has not been tried on
  its layout. The sign-off's clock check passes on both.
* Weakness: the grade's `constrained` check failed in run R24 because the
  placement-ordered scan chains joined registers of two clock gates that no
  mode's view opens together. The placements of runs R25 and R26 join none,
  so the check passes, but the stitcher still does not keep those registers apart.
* Weakness: the mutant that lets the command dispatch take a packet while a
  table write waits (`!write_held` stuck at 1, control survivor 103 of both
  levels) needs a packet waiting in the FIFO during a hold. Packets come at
  least 23 core cycles apart and no run held a write longer than 4 cycles, so
  no bench item catches it. The grade's control survivor 106, a holding
  address loaded on every cycle but a write's, is caught by the line
  boundary case, which the sign-off does not run.
* Weakness: the line boundary case is built for release 1.6's clocks and runs
  on release 1.6 alone; the grade carries the same RTL diff.
* Weakness: the chip testbench reads each clock's start time in hex, while
  the case builder writes it in decimal, so the locked cases start
  `core_clk` at 12.288 ns rather than 3 ns. They pass either way. The line
  boundary case writes its start times in hex.
* Departures from the plan in the grade, each argued in the plan's section
  130 MHz grade with the runs behind it: no rounding, broadcast or
  register-path change; no self-test row registers; a falling-edge third
  reset stage instead of regional copies of the second; SRAM advance 0.9 ns
  instead of 0.5 ns; no quad fences.
* Weakness: the grade's workload case ends with a command stall that catches
  the mutant of the command FIFO's read pointer and a table write burst
  behind a pending line; the run is 24,409 core cycles, past the release
  generator's own limit of 20,000 for its workload.
  The grade's survivor `half_valid` without reset is loaded from registers
  that reset holds at 0 at every falling edge before the core leaves reset,
  like survivor 92.
* Weakness: the new cases of bases ahead of the writer pin the lags 32,767,
  32,768 and 32,818 with the ADC stopped, and lags up to 32,846 while it runs;
  the other boundaries (`D` = 1 at 32,768 and 32,769, `D` = 495 at 33,262
  and 33,263) are covered by the model's unit tests alone, not by the bench.
* Weakness: the branches of release 1.4's marker ECO start at the nearest
  pin, not at the nearest wire (the longest spans 368 um), and release 1.4's
  worst setup endpoint `half_data[0]/RESET_B` stays near its goal.
* Still open from earlier releases: the baseline stage's own arrival listing
  beside the flow's per-corner clock table, and RC resistance corners (the
  sign-off scales capacitance only, by 1.12 and 0.88).

### Known issues

* Miss: `whitebeam:drc:rule/TM2.bR`, `whitebeam-eco:drc:rule/TM2.bR`,
  `whitebeam-eco2:drc:rule/TM2.bR` and `whitebeam-eco3:drc:rule/TM2.bR`.
  Releases 1.1 to 1.4 stand their two 10 um core supply rings 2 um apart,
  and along the north and south sides the rings are TopMetal2, where the
  kit's recommended rule TM2.bR asks 5.0 um beside a line wider than 5.0 um
  over a run of more than 50 um. `scripts/check_wide_space.py` finds 2
  markers on each of those layouts, at (1363.44, 347.38) and (1363.44,
  2381.78), space 2.00 um over 2,039.29 um (run R26). Releases 1.2 to 1.4
  are ECOs on release 1.1's layout and keep its rings.
* `whitebeam-f115:drc:rule/TM2.bR` and `whitebeam-f130:drc:rule/TM2.bR` are
  met: the rings of release 1.6 and of the grade stand 5 um apart, and
  `make wide-space` finds no marker on either layout (runs R27 and R26; 2
  markers on each layout with the rings 2 um apart).
* The sign-off's `drc` check does not report this rule, because the kit's
  DRC deck does not measure it where the wide line is part of the checked
  layer: it gave 0 markers on the grade's layout with the rings 2 um
  apart and on a sample of two 10 um lines 2 um apart (run R26). `make
  wide-space` measures it instead; it is in `make release-checks-f115` and
  `make release-checks-f130`, and its failure test `make wide-space-fails`
  is in CI.
* Weakness: the hold repair on the routed taps puts one delay cell, in a few
  places two, in front of many SRAM self-test pins. Release 1.6 (run R27)
  has them on 261 of the 344 echo self-test write pins, 9 of the 88
  self-test read pins and 116 of the 176 table self-test pins, and the
  grade (run R26) on 207, 29 and 70 (run R25's layouts, rebuilt in run R26:
  202, 9 and 100 on release 1.6, counted in run R27, and 57, 9 and 0 on the
  grade, counted in run R26). Before that
  repair only 16 of release 1.6's self-test pins lie under its 0.1 ns hold
  margin (17 on run R25's layout), and the repair inserts 1,165 hold
  buffers (1,108); why so many of them land in front of SRAM pins has not
  been looked into. Hold is met (+0.119 ns and +0.106 ns) and the virus
  window measures 109.54 mW and 124.51 mW against the goals of 114.0 mW
  and 125.0 mW.

## Using the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface specification, the integration notes, the design review table |
| `rtl/` | SystemVerilog RTL, one module per file, top `whitebeam` |
| `tb/` | the self-checking chip testbench |
| `model/` | the bit-exact reference model in Python |
| `tests/` | generated test cases, the case generator, model unit tests, the stuck-cell self-test run, the line boundary case |
| `constraints/` | one SDC file per mode; `constraints/f130/` those of the 130 MHz grade |
| `flow/` | the layout flow: staged Tcl scripts and their settings |
| `eco/` | the hold recovery ECO; `eco/shift/` the output shift ECO and `eco/marker/` the empty marker ECO: their patches, stages, settings and checks |
| `f130/` | the 130 MHz grade: its RTL diff, layout settings, cases at its clocks with their generator, and its make rules and release checks |
| `fixes/` | release 1.6's two RTL, model and test diffs, which the grade applies too |
| `f115/` | release 1.6: its make rules, layout settings and release checks |
| `scripts/` | the floorplan check, the layout picture and the check runner |
| `signoff/` | the sign-off configurations of release 1.1, of the three ECOs, of the 130 MHz grade and of release 1.6, their shared settings, the specification's locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

The test command is `bash .ci/run`, which installs what the checks use and
runs `make ci`. Other targets: `make synth`, `make layout THREADS=8`,
`make route THREADS=8` (clock tree, routing, fill, seal ring and GDS of
release 1.1), `make signoff` (the whole sign-off of release 1.1 while the
130 MHz grade and release 1.6 are laid out, then the three ECO layouts in
turn and the whole sign-offs of the ECOs, the grade and release 1.6 side by
side, two at a time unless `SIGNOFF_SIDE_BY_SIDE` says otherwise),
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
For the 130 MHz grade: `make f130-trial THREADS=8` (release 1.4's function
at the grade's clocks on release 1.1's floorplan), `make f130-route THREADS=8`
(its layout to GDS), `make f130-signoff`, `make f130-bench`,
`make f130-bench-beside`, `make f130-gatesim-beside`, `make f130-case-check`,
`make f130-latency-check`, `make f130-patch-paths-fails`,
`make f130-spares-picture` and `make release-checks-f130` (every own check of
release 1.5, `make wide-space` on the grade's GDS among them).
`make wide-space WIDE_SPACE_GDS=FILE` checks the TopMetal2 space beside wide
lines on any GDS (on release 1.1's without it), and `make wide-space-fails`
sees that check fail on a bad sample. Name the GDS with `WIDE_SPACE_GDS`, not
a layout folder with `LAYOUT_DIR` alone: make then first brings that folder
up to date with release 1.1's netlist and settings, which lays it out again. For release 1.6: `make f115-route THREADS=8` (its layout to
GDS), `make f115-signoff`, `make f115-bench`, `make f115-model-tests`,
`make f115-case-check`, `make f115-sram-inputs`, `make sram-inputs-fails`,
`make f115-line-gap`, `make f115-line-gap-fails`,
`make f115-latency-check`, `make f115-spares-picture` and
`make release-checks-f115` (every own check of release 1.6, `make
wide-space` on its GDS among them). `make signoff`
lays out and signs off all six levels.
Every result is rebuilt under `build/`, which is never committed.

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python
3 with pytest. The synthesis, layout, simulation and equivalence tools and
the steps each one runs are listed in [tools/README.rst](tools/README.rst).
