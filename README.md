# Dalmatian-LPM

Dalmatian-LPM is the coded-read route-bucket memory of the router ASIC's
longest-prefix-match engine. It takes four IPv4 lookups a cycle at 1.2 GHz
in ASAP7, reads a root node and then a bucket of route entries for each,
and returns the longest match 14 cycles later. Route updates arrive over
AHB-Lite. The block is a top level with a root stage partition
(`lpm_root`, 10 SRAMs of 256x128) and four copies of a bucket group
partition (`lpm_group`, 10 SRAMs of 64x256 each). Every bank is read
through a coded array of four data banks and six XOR sum banks, so any
four reads finish in every cycle.

![Routed top level (run T16): the root and four groups, shown by their outlines, over the strip that carries the top's logic](runs/img/dalmatian_lpm_t16_final.png)

**Status: not signed off.** The RTL is frozen (specification, RTL freeze),
with three changes since: each SRAM has its own copies of the command
registers (run P3), the group keeps the rebuilt disable bit of every
tested entry for the ECO (run E3), and the group no longer stores entry 3,
which lookups do not test (run G4). Both partitions pass sign-off with the
SRAM setup and hold checks derated (design review, row M1): the root
(SIGNOFF PASS, 28 checks, run R8, and again from clean builds in runs S6
and S7) and the group (SIGNOFF PASS, 28 checks, run G8, and from a clean
build in run S7). The group with the
disable-bit ECO passes too (SIGNOFF PASS, 29 checks, run E7). The top on
the R8 and G8 views (run T16) gives SIGNOFF OPEN, 29 checks passed, with
the mutant check open at 25 of 30 against 26. Its five survivors change no output that the interface
allows (run M1), and their proofs stop at the check's CPU limit, so the
item stands on the pending list as a tool item, with two own checks in
its place (`make mutant-reach` and the result merge check in the bench).
Flat timing misses by 54 ps of setup at a request input and meets hold
(T16; with the ECO'd group -53 ps and +3.2 ps, E8). Every other miss
stands in `signoff/pending` with its figure.

The databases of every run up to S6 were lost with a change of machine,
so T16's top, E7's ECO'd group and the views built on them no longer
exist; the figures of those runs below are as recorded. Release run S7
(`make signoff` from a clean clone) rebuilt both partitions (run record
"S7: the partitions rebuilt on a new machine"), and both give SIGNOFF
PASS with 28 checks: the root with setup +4.5 ps, hold +7.6 ps and port
skew 39.3 ps, the group with +9.3 ps, +9.8 ps and 29.3 ps. Scan shift
passes on both. The group's global route now routes every net again when
an incremental route ends with overflow, and its route touch-up moves
port registers that the final routing puts more than 30 ps off the mean
(none in S7). The disable-bit ECO on S7's group gives SIGNOFF PASS with
29 checks (0 cells moved, 107 added, setup +10.0 ps, hold +9.8 ps). S7's
top and ECO'd top were still being built when these figures were written.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 833 ps | root +4.5 ps (S7), +6.95 ps (R8), group +9.3 ps (S7), +6.97 ps (G8), all with the SRAM checks derated and the touch-up stage; group with the ECO +3.6 ps (E7); top +1.1 ps at `req3_valid` after the touch-up with slew repair (T16), +0.6 ps (T15), -0.5 ps (T14), -17.1 ps with Vt swaps only (T13) | S7, R8, G8, E7, T16, T15, T14, T13 |
| Hold | 8 ps uncertainty | root +7.6 ps at FF (S7), +6.64 ps (R8); group +9.8 ps (S7), +6.80 ps (G8); group with the ECO +6.8 ps (E7); top +14.3 ps with the touch-up's 15 ps margin (T16), +10.2 ps (T15), -6.7 ps before the touch-up put in hold buffers (T13) | S7, R8, G8, E7, T16, T15, T13 |
| Flat timing across levels | setup and hold met, partition port budgets | func SS setup -54 ps on 2 endpoints (`req3_valid`), hold met (+4 ps at FF), 16 port budgets over, worst `u_root` `fwd_*` 0.468 ns against 0.300 ns (T16 with R8 and G8; T15: hold -1.4 ps on 7); with the ECO'd group -53 ps, +3.2 ps, 16 over (E8: T16 with E7) | T16, T15, E8, `make flat-sta`, `make flat-sta-eco` |
| Port skew at port registers | 41.65 ps | root 39.3 ps (S7), 38.5 ps (R8); group 29.3 ps (S7), 34.7 ps (G8); top 39.1 ps (T16) | S7, R8, G8, T16 |
| Register clock pin slew | 60 ps at TT | root 42.4 ps (S7), 52.8 ps (R8); group 32.6 ps (S7), 47.1 ps (G8); top 48.8 ps (T16) | S7, R8, G8, T16 |
| Throughput | 508 lookups per 128 cycles | 508 | bench, `+test=workload` |
| Latency | at most 18 cycles, fixed | 14, spread 0 | bench, all runs |
| SLVT share | at most 35% | root 3.3% (S3), group 1.3% (S4), top 0% (T3) | S3, S4, T3, `make targets-LEVEL` |
| Starting utilization | group 52%, root 54% | root 54.2% (S3), group 51.1% (S4) | S3, S4, `make targets-LEVEL` |
| Outline | frozen: top 223,000 um2, group 37,550 um2, root 31,950 um2 | top 677.376 x 329.130 um (222,945 um2, aspect 2.06); group 129.438 x 290 um; root 110.160 x 290 um (31,946 um2, S2) | T3, S2, `make targets-dalmatian_lpm` |
| Channels | at most 12 um | 10.098 to 10.368 um | T6, `make targets-dalmatian_lpm` |
| M7 kept for the chip | a third of the tracks | 6,750 of 10,584 tracks free (63.8%) with the current grid, no M7 shape in the 56 reserved stripes | T6, `make targets-dalmatian_lpm` |
| Static IR drop | 1.0% per partition, 2.0% top | root 0.25% (S7), 0.34% (R8); group 0.41% (S7), 0.54% (G8); top 1.59% on the committed bump points (T16) | S7, R8, G8, T16 |
| SRAM clock lead | no driving register clocked after its SRAM at FF; aim 20 to 35 ps (specification, Clocks and scan) | root mean leads 19.7 to 51.7 ps, earliest register +7.8 ps (R8); group mean leads -0.7 to 31.8 ps, 1 of 10 SRAMs (`g_macro[9]`) behind a driving register by up to 7.8 ps (S7; S5 and G8: 3 by up to 2.4 ps); root on S7 16.4 to 32.5 ps, earliest register +0.2 ps | S7, R8, G8, `make clock-report-LEVEL` |
| Scan chains | every register but the synchronizers | root 1,138 + 1,137 flops (S2), group 1,189 + 1,189 (S4), top 2,882 (clk) + 228 (hclk); shift simulation passes on S7's root, group and ECO'd group, and passed through all 12 chains of the top with R1's partition netlists (T4, before T5 reordered the top's chains); the top, the ECO'd group and the ECO'd top have no simulated delivered database (T16 and E7 were lost unsimulated, and S7's are not finished) | S7, S2, S3, S4, T4, `make scan-shift-LEVEL` |
| Coverage | 90% lines and branches | 99.7% lines (650 of 652), 99.4% branches (172 of 173) | CI at the freeze commit |
| Mutants | 26 of 30 at the top | 25 of 30 (83.3%, T16 and M1), 27 (T13, T15), 26 (T14), 25 (T10, T12): survivor 28's proof ends in time in some runs and not in others | M1, T16, T15, T14, T13, T12, T10 |
| Cells | about 125,000 | 154,205 placed standard cells (top 14,918, root 25,203, group 28,521 four times), most of the excess hold and clock buffers; within each level's ceiling | T16, R8, G8 |
| Routing, DRC, LVS | no router violation, DRC marker or short | root, group and ECO'd group: no router violation, no DRC marker in the sampled windows, LVS passes (S7's partitions, R8, G8, E7); top the same, DRC in 449 sampled windows (T16) | S7, R8, G8, E7, T16 |
| Disable-bit ECO | outline, pins and macros unchanged, at least 95% of instances in place, same limits | 0 moved, 0 removed, 125 added, outline and pins unchanged, patch equal to the patched synthesis on 5,231 endpoints; SIGNOFF PASS (29 checks), setup +3.6 ps, hold +6.8 ps, on G8's group | E7 |

Figures name the run in `runs/` that gave them. Figures on paths through
the SRAMs rest on typical-only views with a 10% derate and are estimates.

## Open items

- Top (T16, on R8's and G8's partitions): SIGNOFF FAIL on the mutant
  check alone, 25 of 30 against 26 (T13 to T15 read 26 or 27 on the same
  RTL and bench). A mutant-only run with `patience = 3` read 25 again, with
  the same survivors, so the setting was taken out. The miss now stands on
  the pending list. None of the five survivors changes an output that the
  interface allows, and run M1, with the new bench run
  coded-read sweep in `test=banks`, read 25 again (see "M1: top mutants and a coded-read
  sweep"). Our own checks test the facts behind the five survivors in
  their place (`make mutant-reach`, and the result merge check in the
  bench target; same record, "Own checks for the survivors"). T16's touch-up repaired the 14 slew pins
  of T15 on the final extraction and routed 394 nets with the fill out, in
  a process of its own; the route fix at the top still routes every net
  again after the router stops on a pin without an access point
  (`DRT-1231`, every top run since S5), which the touch-up then repairs.
- Release run S7: the partitions and the ECO'd group pass sign-off; the
  top, the ECO'd top, the hand-off views and flat timing on S7's databases
  are not finished.
- The top's `scan_out[0]` in `func` is held to 30% of the core period by the
  specification's limits (`[[timing.port]]` for every port), where the
  interface plan gives the test ports 30% of the shift period. The root's
  scan output comes 33 ps later since R7 (718 ps against 685 ps at SS), and
  the top's route repair stopped on it at -13.5 ps in its own view (T13).
  At sign-off it passes by 1.8 ps (T16), where the touch-up's own view,
  on the flow's constraints, reads -22.5 ps.
- The top-level mutant check's verdict changes between runs of one commit:
  25 of 30 (T10, T12, T16) and 26 or 27 of 30 (T13 to T15). CI runs the
  mutant check at the partitions only; `make signoff` runs it at every
  level. Its pending row (T16's 25) fails in a run that reads 26 or
  more.
- SRAM clock lead (group): on S7's group one macro, `g_macro[9]`, lags a
  driving register by up to 7.8 ps at FF, against the specification's
  floor of 0 ps (S5 and G8: three macros by up to 2.4 ps). The tree stage
  put every lead at 22.3 to 32.5 ps, and the routed clock wires took the
  rest. Sign-off hold passes on every macro input (+9.8 ps). The route
  touch-up now swaps such a macro's feed buffers to SLVT on the final
  extraction: on a copy of S7's group (run L2) the earliest register came
  to +2.8 ps and the clock report passes. S7's group was built before
  this step.
- Flat timing (T16 with R8 and G8): setup -54 ps at SS on 2 endpoints,
  both the request input `req3_valid`, whose flat reference is the whole
  design's mean register arrival (533.3 ps against the top registers'
  482.9 ps in T15); 16 partition port budgets over. Hold passes at FF
  (+4 ps) since the touch-up's hold margin went from 10 to 15 ps; T15 read
  -1.4 ps on 7 endpoints.
- The ECO'd top (`dalmatian_lpm_eco`) was last signed off on T15's top
  with E7's group: SIGNOFF OPEN, 28 checks pass, with T15's 14 slew pins
  as its one open item. It has not been signed off on T16's top.
- Scan shift passes on S7's root, group and ECO'd group. It has not been
  simulated on a delivered top or ECO'd top: T16's top was lost
  unsimulated, and S7's tops are not finished. The last passing top run is
  T4's with R1's partitions, before T5 reordered the top's chains by clock
  leaf. Each of these levels has a row on the pending list.
- The cell count (about 154,000 placed) is over the estimate of 125,000,
  mostly from hold buffers, the SRAM test bypass and the buffers on the
  macros' write data. Each level is within its ceiling.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every level, one module per file |
| `model/` | reference model, SRAM and clock-gate simulation models, Murphi models |
| `tb/` | self-checking testbench and the four-state reset check |
| `flow/` | OpenROAD-flow-scripts configuration of each level, hook scripts, constraints |
| `signoff/` | sign-off configuration of each level and the specification's limits |
| `designs/` | design description of each level for sign-off |
| `doc/` | specification, interface note, design review, chip integration note, closure note |
| `runs/` | run table and records |
| `eco/` | the disable-bit ECO as patches, and its layout stage |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Tools

The project needs the installed `signoff` command, OpenROAD with
OpenROAD-flow-scripts and its asap7 platform (`FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog and KLayout. `make model` also needs
rumur (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks (`.ci/run` calls it) |
| `make lint` | Verilator lint of the RTL |
| `make -f mk/bench.mk bench` | the testbench runs, outside sign-off, with the result merge check bound in: a merged next hop is 0 while its valid is low (top mutant survivor 11) |
| `make xprop`, `make xprop-selftest` | four-state reset check, and its failure on a bad input |
| `make mutant-reach`, `make mutant-reach-selftest` | walk of the bank scheduler over all 4,096 valid and bank inputs for the facts that leave top mutant survivors 6, 18, 22 and 28 unobservable, and the failure of the walk and of the result merge check on bad inputs |
| `make model` | both Murphi models (outside CI) |
| `make flow-LEVEL-STAGE` | one level's flow up to a stage, for example `flow-lpm_group-place` |
| `make check-floorplan-lpm_group` | floorplan and scan targets on the placed database |
| `make signoff` | every level rebuilt to GDS with the group's ECO and the top on the ECO'd group, the sign-off command on each and the own checks, flat timing with the frozen and the ECO'd group; one verdict a level (outside CI: S6's partitions took 3.5 hours and S5's top flow 3 more; started again after a stop, it redoes the flow stages by date and the touch-ups by their stamps, and runs every sign-off again) |
| `make touchup-LEVEL` | the route touch-up after a level's fill step: Vt swaps for setup on the extracted routing, at the top also sizing and hold buffers, nets shorted to a supply pad routed past it, and the changed cells' nets routed again, at the top also slew repaired on the final extraction; each routing attempt in a process of its own; it reads `5_3_fillcell.odb`, writes `5_4_touchup.odb` and is skipped while its stamp of hashes holds; `make signoff` runs it on every level before finish |
| `make abstracts` | the partitions' LEF and Liberty views, one session a corner |
| `make handoff`, `make handoff-LEVEL`, `make handoff-eco`, `make handoff-selftest` | every level's views for chip integration in `build/handoff/frozen` and the ECO'd group's in `build/handoff/eco` (GDS, LEF, netlist, Liberty and SPEF at each corner, SDC of each mode, pin order, port budgets), and the budget generator's failure on bad inputs |
| `make scan-shift-LEVEL`, `make scan-shift-selftest` | scan shift simulation through every chain of a level's final netlist, and its failure on a shortened and a broken chain |
| `make targets-LEVEL`, `make targets-selftest` | SLVT share, starting utilization, channels, outline, pin edges and free M7 tracks; LEVEL may also be `lpm_group_eco` or `dalmatian_lpm_eco`, as for `clock-report-LEVEL` and `scan-shift-LEVEL` |
| `make clock-report-LEVEL` | insertion delay, skew, clock pin slew and SRAM clock lead at each corner and mode |
| `make flat-sta`, `make flat-sta-eco`, `make flat-sta-selftest` | flat timing of both levels with every level's netlist and parasitics, the same with the ECO'd group in all four places, and the check's failure on bad inputs |
| `make bumps` | the top's bump feed points for static IR drop |
| `make eco-bench`, `make eco-synth`, `make eco-layout`, `make eco-finish`, `make eco-timing`, `make scan-shift-lpm_group_eco` | the ECO patches applied to a copy, its bench, synthesis, layout stage on the group's routed database, final report and GDS, timing, and scan shift simulation |
| `make eco-top` | the ECO'd group's LEF and its Liberty at every corner, and the top's GDS merged again with the ECO'd group, for the top's sign-off on the ECO (`signoff/dalmatian_lpm_eco.toml`) |
