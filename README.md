# Modbus/TCP and EtherNet/IP enforcement engine

The enforcement engine of a four-port industrial firewall on IHP SG13G2 at
125 MHz. It holds every frame between the port MACs and the switch core,
inspects Modbus/TCP and EtherNet/IP headers when the rule engine's tag asks for
it, tracks TCP numbers and outstanding requests per session, and drops
forbidden writes with an exception reply. The inspection logic (`inspect`) is a
hardened partition on the switched rail VDD_SW, and the always-on top level
(`enforcer`) forwards frames unchanged while that rail is off.

![top level, routed](doc/images/enforcer.png)

The design is **not signed off**. Both levels are routed to GDS and their whole
sign-off runs pass timing in every mode and corner, DRC, LVS, routing, grid,
antenna, IR drop, power, the bench, coverage, gate simulation and the
equivalence checks. The top's `rtl` check is open, and its `levels` check waits
for a passing whole run of the partition. The mutant bars of both levels pass
with the current bench in runs of their own. Every open item is in
`signoff/pending` and below.

RTL freeze: the RTL is frozen at commit 322d7f6. A later RTL change needs a
reason from a sign-off report, a review finding or a failing test, and is
recorded in `runs/`.

## Targets and results

Figures come from the layout of commit 322d7f6 and the runs named: the
whole sign-off run of each level with `--record` (`runs/signoff.csv`, written
by the sign-off command), and the own checks on the same layout (records in `runs/`).

| Target | Limit | Result | Source |
|---|---|---|---|
| clk / axil_clk | 8.0 / 16.0 ns | setup slack +0.447 ns (inspect), +0.417 ns (enforcer), slow corner, every mode | sign-off runs, both levels |
| hold | 50 ps uncertainty | +0.124 ns (inspect), +0.136 ns (enforcer), fast corner | sign-off runs |
| flat timing, 4 modes, slow and fast | no negative slack | pass, worst setup +0.411 ns, worst hold +0.040 ns (shift, fast) | `make flat-timing` |
| insertion delay / skew | 3.0 / 0.6 ns | clk 2.274 / 0.492 ns, axil_clk 1.790 / 0.032 ns, slow corner | `make clock-tree` |
| DRC, LVS | no marker | pass at both levels with the kit's main rules; its extra rules passed on the partition's layout of commit 044de9e and were not run on this one | sign-off runs |
| router markers | 0 | 0 at both levels | sign-off runs |
| IR drop | 0.6% partition, 1.0% top | 0.32% (3.8 mV) partition, 0.54% (6.5 mV) top | sign-off runs |
| power, peak workload | reported | 77.1 mW partition, 127.5 mW whole block | sign-off runs |
| flat utilization | 52% start | 56.7% | `make flat-utilization` |
| cells | inspect 38,000, top 24,000 (1.5 times allowed) | 42,363 and 25,766 logic cells | sign-off size |
| rx frames per kcycle | at least 47.6 | 58.82 | bench test=workload |
| table inserts / matches per kcycle | at least 62.5 | 62.50 / 62.50 | bench test=table_rate |
| decision latency | at most 10 cycles | 6 in the workload, 10 at most (tcp run) | bench, every run |
| coverage, lines / branches | 90% | 96.0% / 95.4% | sign-off coverage |
| mutants, all / control | 85% / 70% | partition 86.7% / 85%, top 90% / 75% | sign-off `--only design,bench,coverage,mutants` on commit 9898a76 |
| scan shift, every chain | pass | pass, 4 partition and 4 top chains | `make scan-shift` |
| four-state netlist, domain unknown while off | no always-on output unknown | pass | `make xsim` |

## Use

    make            # synthesis to GDS of both levels, views, pictures, own checks
    make signoff    # the above, then one whole sign-off run a level
    make model      # the protocol model check (outside CI; needs rumur)
    make images     # the README's pictures from the routed layouts
    bash .ci/run    # the CI test command

The `signoff` command is the project's sign-off tool and must be installed.
Synthesis, layout, simulation and equivalence run through `tools/`; its
README gives the tools, versions and which tool runs each step. The build
folder is `build/`; a link to a folder outside the checkout serves as well.

CI (`.ci/run`) synthesizes both levels, places the partition and the top (the
top against views of the placed partition), runs the floorplan check and its
bad case, the early sign-off of both levels, equivalence of both placed
netlists, and the bench with coverage and mutants on both levels, in about 25
minutes (a clean clone of commit a28a602). `.ci/known_misses` lists no miss.

## Open

- Top-level `rtl` check: its random runs differ behind the hold buffers'
  descriptor arrays, which the check reads as memories. The equivalence run
  proves the placed netlist equal to the RTL from reset. Not resolved.
- Top-level `levels`: the partition's last whole run failed only on rows of the
  open list that no longer applied, and its mutants passed afterwards in a run
  of their own. Its whole run has not been made again.
- Unit benches, not in CI (the top-level bench covers both levels):
  `tb/unit/enforcer_unit_tb.sv` fails (a reply and frame-order cascade from
  cycle 995, last run before the RTL freeze), and `tb/unit/inspect_tb.sv`
  (`inspect_tb.f`) fails on one tx reply to a connected CIP request whose
  connection ID and checksum bytes differ from its expectation, not yet
  traced to the bench or the RTL. The other unit benches pass.
- The session store's gap output and its close-only pass 2 are not used by the
  policy, which derives deferral itself.
- The kit's extra DRC rules take over an hour a level. They passed on the
  partition's layout of commit 044de9e and were not run on the current layouts
  or at the top; the sign-off runs take the main rules, as the release bar does
  above 10,000 cells.
- A reply lost beyond the block is not sent again (a limitation in the
  specification).

## Documents

`doc/interface.rst` (ports, registers, behaviour), `doc/plan.rst`
(specification, floorplan and clocking), `doc/model.rst` (model check),
`doc/design_review.rst`, `doc/integration.rst`.
