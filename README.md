# Modbus/TCP and EtherNet/IP enforcement engine

The enforcement engine of a four-port industrial firewall on IHP SG13G2 at
125 MHz. It holds every frame between the port MACs and the switch core,
inspects Modbus/TCP and EtherNet/IP headers when the rule engine's tag asks for
it, tracks TCP numbers and outstanding requests per session, and drops
forbidden writes with an exception reply. The inspection logic (`inspect`) is a
hardened partition on the switched rail VDD_SW, and the always-on top level
(`enforcer`) forwards frames unchanged while that rail is off.

![top level, placed](doc/images/enforcer.png)

The design is **not signed off**. Both levels are routed to GDS; the partition's
whole sign-off run passes timing, DRC, LVS, routing, grid and antenna but fails
the bench and the checks that need it. What is open is in `signoff/pending` and
below.

## Targets and results

Figures come from commit 3c34b90 and the runs named (see `runs/`).

| Target | Limit | Result | Source |
|---|---|---|---|
| clk / axil_clk | 8.0 / 16.0 ns | setup slack +0.32 ns (inspect), +0.60 ns (enforcer), slow corner, mode on | signoff run inspect (whole), enforcer --only slack,electrical |
| hold | 50 ps uncertainty | +0.136 ns (inspect), +0.138 ns (enforcer), fast corner | same runs |
| flat timing, 4 modes, slow and fast | no negative slack | pass, worst setup +0.108 ns (shift), hold +0.128 ns | `make flat-timing` |
| insertion delay / skew | 3.0 / 0.6 ns | clk 1.885 / 0.390 ns, axil_clk 1.662 / 0.032 ns, slow | `make clock-tree` |
| DRC, LVS (inspect) | no marker | pass | signoff run inspect |
| router markers | 0 | 0 (inspect) | signoff run inspect |
| flat utilization | 52% start | 56.3% | `make flat-utilization` |
| cells | inspect 38,000, top 24,000 (1.5x allowed) | 38,556 and about 26,300 logic cells | synthesis |
| rx frames per kcycle | at least 47.6 | 53.92 (run fails its other checks) | bench +test=workload |
| table inserts / matches per kcycle | at least 62.5 | 56.25 / 54.69, missed | bench +test=table_rate |
| decision latency | at most 10 cycles | 10 to 12, missed | bench |
| IR drop | 1.0% top, 0.6% partition | not measured | needs the workload |
| scan shift, every chain | pass | pass | `make scan-shift` |
| four-state netlist with the domain unknown while off | no always-on output unknown | pass | `make xsim` |

## Use

    make            # synthesis to GDS of both levels, views and own checks
    make model      # the protocol model check (outside CI; needs rumur)
    make signoff    # every level, then the sign-off command and own checks
    bash .ci/run    # the CI test command

The `signoff` command is the project's sign-off tool and must be installed.
Synthesis, layout, simulation and equivalence run through `tools/`; its
README gives the tools and versions.

## Open

- The top-level bench fails all twelve runs. The causes found are inside the
  partition: the session store's pass rules and fresh records, the decision
  latency (the session pass takes 7 cycles against a budget of about 5), a
  policy stall that throttles the input twice per frame (table rate), a sweep
  step every 17 cycles, the BIST read latency (engine 2, stores 3), and reply
  fields sampled apart from their checksum. The always-on faults found were
  fixed.
- Coverage, mutants, gate simulation, power and IR drop wait for the bench.
- The top's whole sign-off run has not been made.
- NUM_WAYS stays at 8. With about 65,000 cells in all against the planned
  31,000, the sizing rule points at 6 ways; the change is not made, and the
  planned size in the specification is not corrected yet.
- RTL is not frozen.

## Documents

`doc/interface.rst` (ports, registers, behaviour), `doc/plan.rst`
(specification, floorplan and clocking), `doc/model.rst` (model check),
`doc/design_review.rst`, `doc/integration.rst`.
