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

![Routed top level (run S4): the root and four groups, shown by their outlines, over the strip that carries the top's logic](runs/img/dalmatian_lpm_s4_final.png)

**Status: not signed off.** The RTL is frozen (specification, RTL freeze),
with three changes since: each SRAM has its own copies of the command
registers (run P3), the group keeps the rebuilt disable bit of every
tested entry for the ECO (run E3), and the group no longer stores entry 3,
which lookups do not test (run G4). `make signoff` ran from a clean
checkout in run S5 and rebuilt the partitions exactly as S4 had, up to
their detailed routing. The group passes sign-off again (SIGNOFF PASS, 28 checks,
with S4's figures),
with only the plan's SRAM clock lead left open among its own targets. The
root fails on one place of five router violations beside a supply via
stack, with an LVS short there, on 28.4 ps of setup at an input and on
43.5 ps of port skew. R3's root, built from S3's, passes everything but
one router violation. The top's layout, its sign-off and the ECO's of S5
had not ended when this was written. Every miss stands in
`signoff/pending` with its figure.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 833 ps | root -28.4 ps on 13 endpoints from synthesis (S5), +3.5 ps on S3's routed root with the repair (R3); group +4.2 ps (S4 and S5); top -4.7 ps on 5 request inputs (S4) | S5, R3, S4 |
| Hold | 8 ps uncertainty | root +5.7 ps at FF (S5), +2.7 ps (R3); group +9.5 ps at FF (S4 and S5); top +11.3 ps at FF (S4) | S5, R3, S4 |
| Flat timing across levels | setup and hold met, partition port budgets | func SS setup -37 ps, FF hold -5 ps, 16 port budgets over, worst `u_group3` `fwd_*` 0.482 ns against 0.300 ns (S4; -180 ps and 31 over in T3) | S4, `make flat-sta` |
| Port skew at port registers | 41.65 ps | root 43.5 ps at SS on 1 of 673 (S5), 24.6 ps (R3's root, S4); group 34.7 ps (S4); top 49.9 ps at FF on 2 of 315 (S4) | S5, S4 |
| Register clock pin slew | 60 ps at TT | root 58.8 ps (S3); group 47.1 ps (S4); top 97.9 ps, 49 pins over (S4) | S3, S4, `make clock-report-LEVEL` |
| Throughput | 508 lookups per 128 cycles | 508 | bench, `+test=workload` |
| Latency | at most 18 cycles, fixed | 14, spread 0 | bench, all runs |
| SLVT share | at most 35% | root 3.3% (S3), group 1.3% (S4), top 0% (T3) | S3, S4, T3, `make targets-LEVEL` |
| Starting utilization | group 52%, root 54% | root 54.2% (S3), group 51.1% (S4) | S3, S4, `make targets-LEVEL` |
| Outline | frozen: top 223,000 um2, group 37,550 um2, root 31,950 um2 | top 677.376 x 329.130 um (222,945 um2, aspect 2.06); group 129.438 x 290 um; root 110.160 x 290 um (31,946 um2, S2) | T3, S2, `make targets-dalmatian_lpm` |
| Channels | at most 12 um | 10.098 to 10.368 um | T6, `make targets-dalmatian_lpm` |
| M7 kept for the chip | a third of the tracks | 6,750 of 10,584 tracks free (63.8%) with the current grid, no M7 shape in the 56 reserved stripes | T6, `make targets-dalmatian_lpm` |
| Static IR drop | 1.0% per partition, 2.0% top | root VDD 0.26%, VSS 0.28% (S3); group 0.54% (S4); top VDD 1.59%, VSS 1.21% on G1's grid and bumps (S4) | S3, S4 |
| SRAM clock lead | 20 to 35 ps at FF (plan) | root +19.6 to +49.9 ps, 3 of 10 outside (S5), +12.4 to +35.4 ps (R3's root, S4); group +6.0 to +28.9 ps, 6 of 10 under the band (S4 and S5) | S5, S4, `make clock-report-LEVEL` |
| Scan chains | every register but the synchronizers | root 1,138 + 1,137 flops (S2), group 1,189 + 1,189 (S4), top 2,882 (clk) + 228 (hclk); shift simulation passes on both partitions and through all 12 chains of the top with R1's partition netlists (T4) | S2, S4, T4, `make scan-shift-LEVEL` |
| Coverage | 90% lines and branches | 99.7% lines (650 of 652), 99.4% branches (172 of 173) | CI at the freeze commit |
| Mutants | 26 of 30 at the top | 25 of 30 (83%), 26 when the proof of survivor 28 ends (once in six runs) | V2, S4 |
| Cells | about 125,000 | 196,082 standard cells at the end of layout (group 37,337 four times, root 24,011, top 22,723), most of the excess hold and clock buffers; the root now ends at 25,001 with 1,200 hold buffers (S3) | S1, T4, S3 |
| Routing, DRC, LVS | no router violation, DRC marker or short | root from synthesis 5 router violations and 1 short at one via stack (S5), R3's root 1 router violation and no short (S4); group no router violation, no DRC marker in the sampled windows, LVS passes (S4 and S5); top no router violation and no short (S4), DRC not yet judged on S4 | S5, S4 |

Figures name the run in `runs/` that gave them. Figures on paths through
the SRAMs rest on typical-only views with a 10% derate and are estimates.

## Open items

- Root from synthesis (S5): 5 router violations and an LVS short at one
  supply via stack (x 28.4 um, y 115.5 to 117.7 um), setup -28.4 ps at SS
  on a request input through six hold buffers, port skew 43.5 ps at SS on
  one port register, SRAM lead 19.6 to 49.9 ps. R3's root (built from S3's
  database) has none of these and one M2 spacing at a macro pin.
- Route repair: when the router stops on a pin without an access point
  (DRT-1231), each attempt now runs in a process of its own (run R5). On
  the root it met the same pin in S5 and went on from 1,209 to 33
  violations in seven rounds, where the restart in one process had ended
  at 931.
- SRAM clock lead after routing: group 6.0 to 28.9 ps, 6 of 10 macros
  under the band (S4 and S5); root 19.6 to 49.9 ps, 3 outside (S5). A
  trim of the feeds on the extracted wires made the group's leads worse
  once routed (run L1), so it was not kept.
- Top (S4): setup -4.7 ps on 5 request inputs, port skew 49.9 ps, register
  clock slew 97.9 ps at TT on 49 pins, 137 pins over the signal slew limit,
  and the group's LEF view changed after the top was routed. Hold, IR drop,
  LVS and routing pass. The worst clock slew is at a leaf net of
  `g_group_foot[0]`'s merge station that the flow routed on M2 and M3 (51
  and 42 um). The route repair now fixes slew on the extracted wires first
  (run T8, 202 violations there), which was not yet routed to the end.
- The top-level mutant check catches 25 of 30 against 26. Survivor 28's
  proof did not end within its time in S4's runs, and not with the
  configuration's patience raised to 3 either, so that setting was not
  kept. The other four change no output under any input the interface
  allows.
- Flat timing (S4): setup -37 ps at SS, hold -5 ps at FF, and 16
  partition port budgets over, the scan inputs of every partition among
  them.
- The disable-bit ECO: S4's sign-off missed setup by 235 ps on the new
  gates, because the ECO's repair had timed the port budgets from an
  ideal clock and given up on them. With that fixed and a 100 ps margin
  the estimate is +92.5 ps (run E4). On S5's group the ECO added 87 cells
  with every instance in place and routed them to no violation. Its
  sign-off misses setup by 121.1 ps on 34 endpoints (S4: 235.3 ps on 69),
  because the kept net's driver, never timed in the frozen group, is held
  and drives a long wire to the fold. The ECO'd top has not been built.
- The cell count is over the estimate, mostly from hold buffers, the SRAM
  test bypass and the buffers on the macros' write data.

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
| `make -f mk/bench.mk bench` | the testbench runs, outside sign-off |
| `make xprop`, `make xprop-selftest` | four-state reset check, and its failure on a bad input |
| `make model` | both Murphi models (outside CI) |
| `make flow-LEVEL-STAGE` | one level's flow up to a stage, for example `flow-lpm_group-place` |
| `make check-floorplan-lpm_group` | floorplan and scan targets on the placed database |
| `make signoff` | every level rebuilt to GDS with the group's ECO, the sign-off command on each and the own checks; one verdict a level (hours, outside CI) |
| `make abstracts` | the partitions' LEF and Liberty views, one session a corner |
| `make handoff`, `make handoff-LEVEL`, `make handoff-eco`, `make handoff-selftest` | every level's views for chip integration in `build/handoff/frozen` and the ECO'd group's in `build/handoff/eco` (GDS, LEF, netlist, Liberty and SPEF at each corner, SDC of each mode, pin order, port budgets), and the budget generator's failure on bad inputs |
| `make scan-shift-LEVEL`, `make scan-shift-selftest` | scan shift simulation through every chain of a level's final netlist, and its failure on a shortened and a broken chain |
| `make targets-LEVEL`, `make targets-selftest` | SLVT share, starting utilization, channels, outline, pin edges and free M7 tracks |
| `make clock-report-LEVEL` | insertion delay, skew, clock pin slew and SRAM clock lead at each corner and mode |
| `make flat-sta`, `make flat-sta-eco`, `make flat-sta-selftest` | flat timing of both levels with every level's netlist and parasitics, the same with the ECO'd group in all four places, and the check's failure on bad inputs |
| `make bumps` | the top's bump feed points for static IR drop |
| `make eco-bench`, `make eco-synth`, `make eco-layout`, `make eco-finish`, `make eco-timing`, `make scan-shift-lpm_group_eco` | the ECO patches applied to a copy, its bench, synthesis, layout stage on the group's routed database, final report and GDS, timing, and scan shift simulation |
| `make eco-top` | the top's GDS merged again with the ECO'd group, for the top's sign-off on the ECO (`signoff/dalmatian_lpm_eco.toml`) |
