Run signoff-s32-01: rxsec_s32 signed off and recorded
======================================================

``make signoff VARIANT=s32`` from a clean checkout of commit 11dc339 with an empty build
folder, on four threads: synthesis and the layout from scratch, the hand-off views, then
``signoff run signoff/rxsec_s32.toml -D build=build/s32 -j 4 --record``, the project's own
scripts and the hand-off wrapper check, all in one make call (97 min 52 s). Sign-off wrote
the derivative's 25 figures to ``runs/signoff.csv``, under the name ``rxsec_s32``, beside
``rxsec``'s, which it left as they were::

    SIGNOFF PASS rxsec_s32: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own scripts passed in the same call: floorplan and layout checks (the 154 router
markers at the register pins on the notch edge open under ``layout:router_notch``), the
equivalence of the final netlist to the RTL, the Vt mix, the lane tail, the scan shift
through 16 chains of 905 or 906 flops (14,491), the four-state reset check, the LEF check
and its bad inputs, and the wrapper check of the Liberty views (no model more than 5 ps
optimistic against sign-off) with its bad input.

=========================================  ==============================  ================
Figure                                     Limit or goal                   rxsec_s32
=========================================  ==============================  ================
Setup, functional mode, SS (TT, FF)        0 ps or better                  +30.4 ps
                                                                           (+145.8, +201.9)
Hold, functional mode, FF (TT, SS)         0 ps or better                  +11.0 ps
                                                                           (+20.3, +32.9)
Setup / hold, shift mode                   0 ps or better                  +496.1 / +11.0 ps
Port registers from the clock's mean, SS   37.0 ps                         30.7 ps
Clock-pin slew at TT                       60 ps                           32.0 ps
Die area of the bounding rectangle         at most 57,954 um2              57,953.8 um2
Static IR drop                             3%                              1.74% (12.2 mV)
SLVT / RVT share of cells                  35% at most / 35% at least      0% / 70.5%
CCMP-128, 11,454-byte MPDUs, B/kcycle      at least 1,067                  1,591
CCMP-128 a lane, B/kcycle                  at least 750                    769
Coverage, lines / branches                 90% / 90%                       98.9% / 98.9%
Mutants, all / control logic               26 of 30 / 14 of 20             26 / 18
Placed cells                               at most 170,000                 85,061
Power in the workload, TT                                                  120.7 mW
DRC, LVS, router                           no marker                       0, clean, 0
=========================================  ==============================  ================

The five worst paths of each mode, at the corner where each binds:

============  ========  =======  ====================================================================
Mode, check   Corner    Slack    Path
============  ========  =======  ====================================================================
func setup    SS        +30.4    ``u_parser.cursor[1]`` to ``u_parser.remaining[13]``
                        +33.7    ``u_drain.fence_ptr_q[0]`` to ``u_drain.read_ok``
                        +33.9    ``u_replay.counter[1]`` to ``u_replay.check_desc[120]``
                        +34.0    ``u_scanner.queue[0][24]`` to ``u_scanner.term[27]``
                        +34.5    PN SRAM ``rd_out[3]`` to ``u_reorder.early_fail``
func hold     FF        +11.0    ``g_lane[0].u_lane.e_step`` to ``counter_next[0]`` (scan input)
                        +11.1    ``u_key_schedule.key_wdata[70]`` to lane 0's key SRAM ``wd_in[70]``
                        +11.2    ``key_wdata[57]`` to lane 0's key SRAM ``wd_in[57]``
                        +11.4    ``key_wdata[43]`` to lane 0's key SRAM ``wd_in[43]``
                        +11.9    ``key_wdata[66]`` to lane 0's key SRAM ``wd_in[66]``
shift setup   SS        +496.1   ``u_regs.u_crossing.hold_wdata[27]`` to ``acc_wdata[27]``
                        +498.7   ``hold_addr[5]`` to ``acc_addr[5]``
                        +498.9   ``hold_wdata[3]`` to ``acc_wdata[3]``
                        +499.8   ``hold_wdata[12]`` to ``acc_wdata[12]``
                        +507.5   ``hold_wdata[6]`` to ``acc_wdata[6]``
shift hold    FF        +11.0    the same five paths as in the functional mode
============  ========  =======  ====================================================================

Every instance name starts with ``u_rxsec.``, left out above. The functional setup paths
are the parser's, drain's, replay check's and scanner's own logic, none of them a staging
bus: the return muxes into the lanes, the risk of the floorplan, are not among them. Hold
binds at FF on lane 0's key SRAM inputs, which the flow's ECO held to 10 ps.

The mutant check drew 30 mutants over all modules and 20 in control logic and caught 26
and 18, at the bar for all modules. Its survivors are 1 (the hole timeouts' session
select), 11 (the drain's fence in the header state), 13 (the replay check's starting-PN
write against a counter read) and 20 (lane 0's read-valid during a reset), and in control
logic 95 and 105 (the register port's abandoned accesses). Scenarios for them followed
this run (run mutants-s32-01). The bench's stall-cause check (in ``maxmpdu``) counted 3
cycles of stall without a cause in sight, within its 32-cycle allowance.

Not judged by this run: the SRAMs' timing and power, which rest on typical-only views
(derated, estimates), and IR drop with chip-level bumps (a source at every M9 strap).
