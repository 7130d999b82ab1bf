Release 1.1 at 1.052 ns
=======================

Before the 950 MHz grade had a layout of its own, we timed release 1.1's routed layout (``build/jibe_sq_eco1/6_final.odb`` and its slow extraction, from the ECO stage of run rel11) with the grade's constraints, to see which path classes the shorter period breaks and by how much. This is run t11 in the run table. ``checks/timing_classes.tcl`` loaded one corner a session, in modes ``func`` (``constraints/jibe_sq_950mhz_func.sdc``, 1.052 ns) and ``shift`` (``constraints/jibe_sq_shift.sdc``), and sorted every endpoint within 300 ps of failing into a class by its startpoint and endpoint (``make timing-classes LAYOUT_DIR=build/jibe_sq_eco1 CLASS_SDC=constraints/jibe_sq_950mhz_func.sdc``). The parasitics are the flow's own extraction, not sign-off's.

Result
------

Setup fails only at SS in mode ``func``: 178 endpoints, WNS -47.4 ps, TNS -3,473 ps. TT (+71.9 ps) and FF (+94.6 ps) pass, and so does ``shift`` at every corner (+5,430 ps at SS). Hold passes everywhere, with the same figures as at 1.176 ns (SS +17.9, TT +9.9, FF +6.3 ps), since the period does not enter a hold check.

::

    setup  class                endpoints  failing    WNS ps      TNS ps  worst path
    setup  filter_search              341       12     -31.6      -304.2  u_filter.head_pos[6] -> u_filter.rob_viol_age[1]/D
    setup  input_l1                   772      160     -47.4     -3082.3  l1s0_ready -> u_release.u_outq.slot_gates[1].lane_gate[0].lane_value[3]/D
    setup  input_rob                   33        4     -20.4       -45.9  rob_ret_valid -> ret_rank_loads_q[0]/D
    setup  output_l1s1_valid            1        1     -35.9       -35.9  u_release.u_outq.slot_gates[1].lane_gate[0].lane_value[7] -> l1s1_valid
    setup  release_head               195        1      -4.7        -4.7  u_filter.head_pos[1] -> u_release.outstanding[0]/D
    setup  output_violation            17        0      15.4         0.0  u_core_reset.stage2 -> rob_viol_valid
    setup  bank_write                  84        0      25.5         0.0  u_intake.addr1_idx[0] -> u_addr_bank1.u_ram/wdata_in[43]
    setup  clock_gate_enable          138        0      31.2         0.0  u_filter.head_pos[1] -> u_data_bank0.u_read_gate.g_sram.u_icg/ENA
    setup  scan_reset                8440        0      31.9         0.0  scan_en -> scan_out[3]
    setup  all                      12103      178     -47.4     -3473.0

The table of every class stands in the specification (Release 1.2, Release 1.1 at 1.052 ns). Lines from the paths at SS:

::

    l1s0_ready (in)                     836.21   input delay 530 after the mean arrival
    hold9238/Y (BUFx2)                  879.84
    rebuffer3647/Y (BUFx5)              918.37
    u_release._2491_/Y (AO32x2)         979.37   take0
    u_release.u_outq._6628_/Y (OR2x6)  1029.05
    rebuffer3621..3624/Y (BUFx6f x3)   1178.68   fanout 42, 21, 57
    u_release.u_outq._7094_/Y (AO332)  1247.95
    eco1_slot1_next_0_3/Y (AO222)      1299.21   the ECO's select
                                        -47.42   slack (VIOLATED)

    ...lane_value[7] QN (SDFHx1)         363.05
    eco1_differ_7/Y (XNOR2x2)           461.41
    eco1_differ_group_0/Y (OR5x1)       522.21
    eco1_differ_low/Y (OR5x1)           578.80
    eco1_offer1/Y (NOR2x2)              720.25
    output5323/Y (BUFx2)                795.15
                                        -35.94   slack (VIOLATED)

Diagnosis
---------

Release 1.0 was synthesized and repaired against 1.176 ns and closed at +86.9 ps, so every path of its netlist loses the 124 ps of the shorter period, and the worst ones go below zero. Two classes are made worse by the ECO itself. Its select in front of slot 1 sits behind release 1.0's slot logic, so ``l1s0_ready`` passes the old logic, three buffer levels and the new select. Its address compare was built from XNOR gates and 5-input OR gates of the smallest drive, placed beside their neighbours, and takes 360 ps from the flop to the port. The filter's oldest-hit reduction (96 entries, from the head) and the rank of the loads in a retire bundle (full adders behind the 640 ps input) are release 1.0's logic.

The bank read and write paths, the clock-gate enables and the store status pass. No failing path runs through a bank or the clock tree, so the floorplan, the banks and the tree are not the cause.

What followed
-------------

The grade is synthesized at 1.052 ns, and the flow's threshold step gives SLVT cells to the four failing classes other than the release head (specification, Release 1.2, Plan by class). The RTL change held in reserve is a registered same-word compare for ``l1s1_valid``.
