Scan capture between APB registers and core
===========================================

A second review of the plan found that scan capture (``test_mode`` 1, ``scan_en`` 0) was timed in no
mode: the APB registers and the core are asynchronous in ``func`` and ``mbist``, and a shift mode
that held ``scan_en`` at 1 would block the functional inputs. The shift-mode constraints leave
``scan_en`` free and set no exception between the two groups, so capture paths are timed on the
10 ns ``clk`` together with shift paths.

``make check-shift-capture`` reads the placed top of run 009 (commit e7380e4) in shift mode with
ideal clocks and placement parasitics and reports the worst path each way::

   PASS apb_to_core/max: slack 9695.5 ps at u_control.scrub_enable_apb$_SDFFE_PN0P_/D
   PASS apb_to_core/min: slack 119.0 ps at u_control.request_toggle$_SDFFE_PN0P_/D
   PASS core_to_apb/max: slack 9537.7 ps at u_control.u_apb.u_ue_sync.d$_SDFFE_PN0P_/D
   PASS core_to_apb/min: slack 70.8 ps at u_control.u_apb.g_read_data[1].word[27]$_SDFF_PN0_/D
   shift capture: 0 failed

``make check-shift-capture-fails`` runs the same check with ``tests/cases/shift_capture_cut.sdc``,
which cuts the two groups apart, and the check fails there as it must (no timed path).

The hold margins above rest on ideal clocks. The APB registers sit behind the clock multiplexer
and their own branch of the tree, so the real figure comes from the same check after clock tree
synthesis (``CLOCK_TREE_BUILT=1``), which has not run yet.

The same run showed that ``scan_en`` reaches the SE pins of about 7,000 flops unbuffered in shift
mode (arrival near 55 ns at ``u_control.u_apb.u_ce_sync.stage1``): repair before clock tree
synthesis sees ``scan_en`` only in ``func``, where it is held at 0. The scan enable needs its own
buffer tree, built in shift mode, before the flow goes on to routing.
