First slice sign-off run
========================

The routed slice of run r2, without its ECO (``make final-poe_slice
FINAL_SOURCE=route``, flow of 757d562), went through the whole sign-off
command in 13 minutes at 8 threads. It is the first sign-off run on a routed
level. The verdict is FAIL: 21 checks passed, and structure, parasitics,
slack, clocks, power, ir and record did not.

::

    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  structure    8 unread inputs: steer_data[141] ... steer_data[65]
    FAIL  parasitics   16 of 46890 loaded nets have no or partial parasitics
    FAIL  slack        setup/func/SS -0.018349 ns, free_entry[1]$_DFF_P_/QN to _81039_/ENA
                       hold/func/FF -0.004527 ns, clear_initiator[0]$_DFF_P_/QN to
                       u_dep_matrix.u_macro1.u_macro/waddr_in[0]
    FAIL  clocks       slew/func/TT 80.806 ps (at most 60), 6 of 6605 pins over
    ERROR power, ir    the parasitics do not fit the layout (instance scan_out\[7\]_buffer:A not found)
    ERROR record       runs/signoff.csv has no row for poe_slice

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ps)
     - hold (ps)
   * - func SS
     - -18.3
     - +8.4
   * - func TT
     - +125.7
     - +3.6
   * - func FF
     - +190.8
     - -4.5
   * - shift SS
     - +7,437
     - +8.4
   * - shift FF
     - +7,663
     - -4.5

Sign-off's slack equals the flow's own figure on the extracted wires (-18.3
and -4.5 ps), so the two agree. Clock arrival is 287 ps at SS, 213 ps at TT
and 173 ps at FF, with 54 ps of skew and 24 ps of port skew. DRC and LVS are
clean (ASAP7 has no device-level LVS deck, so sign-off traced metal and vias
to the cells' pins). The mutant check on the slice caught 29 of 30.

Causes and what was done:

* structure: the slice never reads the lanes' epoch tags, since it counts
  epochs from barriers and close markers. They are now listed under
  ``[[allow]]`` with that reason, and the interface specification says so.
* parasitics, power and ir: the scan chain end cells were created as
  ``scan_out[7]_buffer``. Unescaped brackets in an instance name do not
  survive the round trip through the SPEF, so the 16 nets on those cells
  look unannotated and the power run stops. The flow now names them
  ``scan_out_7_buffer``. Not rebuilt yet.
* slack: the timing ECO stage is written and was run on this database
  three times (run e1). Its repair found 11 setup and 8 hold endpoints and
  added 11 cells, but each time detailed routing stopped about five
  minutes in on the same pin, ``u_slice_ingress.queue[0][932]$_DFFE_PP_/SE``,
  which has no access point (DRT-1231). Opening the nets of every cell
  within 2 um of a changed one, and then a site of padding beside new
  cells, did not help. The stage now opens the scan enable tree's nets as
  well; that has not been run yet.
* The renamed scan end cells were checked at placement only: the slice
  placement repeats run s8 exactly (46,432 cells, WNS -8.2 ps) with
  ``scan_out_0_invert`` and so on. The clock tree and route were not run
  again.
* clocks: six clock pins see 80.8 ps of slew at TT. Not traced yet.
* record: written by the first run that should be kept as the reference.

Sign-off so6: SIGNOFF PASS
==========================

The slice of budget version 2 (r6 after two ECO rounds) passed every check
that applies::

    PASS  slack        36 of 36 items passed, 199 s
    PASS  clocks       10 of 10 items passed, 583 s
    PASS  ir           2 of 2 items passed, 622 s
    SIGNOFF PASS poe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each miss of so3 was closed at its cause: the clock-gate enables by
splitting the gates among their registers, the clock slew by giving the
register files' clock pins buffers of their own, the static drop by the M5
straps over the register files, and the hold at the dependency matrix's
write address by the ECO rounds, which now finish.

.. list-table::
   :header-rows: 1

   * - figure
     - so3 (r3)
     - so6 (r6-e2)
     - limit
   * - setup at SS, func
     - -18.3 ps (11 endpoints)
     - +3.4 ps
     - 0
   * - hold at FF, func and shift
     - -4.5 ps (8 endpoints)
     - +0.9 ps
     - 0
   * - clock slew at TT
     - 80.8 ps (6 pins)
     - 26.6 ps
     - 60 ps
   * - static drop VDD / VSS
     - 1.27% / 1.18%
     - 0.86% / 0.83%
     - 1%
   * - clock latency / skew at SS
     - 287.0 / 60.8 ps (r2, own report)
     - 248.6 / 48.8 ps
     -
   * - cells (own count) / power at TT
     - 48,735 / 53.1 mW
     - 49,066 / 55.5 mW
     -

The hold figure at FF is thin (+0.9 ps). The flow's own figure on the same
wires was +0.8 ps, so the flow and sign-off agree to 0.1 ps here.
