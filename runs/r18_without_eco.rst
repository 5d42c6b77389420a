Run r18: queue gates without push, through sign-off without the ECO
===================================================================

Run r18 rebuilt trenchet_beq from synthesis at commit 34d9033 on 8 threads, with
``make report gds views FLOW_THREADS=8`` up to detailed routing, then
``make gds views FLOW_ECO=0 FLOW_THREADS=8``. Its RTL is that of main: the registered RLS operand selects
(07ab48c) and the queue entries' clock-gate enables without push (9420d12). The flow repairs hold by
kind at the tree stage, at global route and in the ECO (2ee7de3). The build folder still held run
r17's stages, and every stage ran again because the RTL had changed.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 223 s
     - alone on the machine
   * - Detailed placement
     - 802 s
     - setup -7.5 ps at SS on ideal clocks, hold +11.4 ps
   * - Clock tree
     - 1,517 s
     - setup -296.3 to -27.5 ps, hold -71.6 to +5.0 ps (estimates); 2,169 functional endpoints and
       315 scan hops repaired for hold
   * - Global route
     - 1,885 s
     - 0 overflow, 22.48% usage, 877,079 um; setup -117.7 to +8.1 ps, hold -20.7 to +5.0 ps
       (estimates); 50 functional endpoints and 45 scan hops repaired for hold; 2,290 hold cells
       (2,274 HB4xp67, 16 BUFx2), 233.3 um2
   * - Detailed route
     - 11,634 s
     - 0 violations (after each pass 35390 6110 5220 210 17 5 5 0), peak 39.3 GB; setup +50.9 ps
       on the flow's own extraction
   * - Final, GDS, views
     - 29 min
     - ``make gds views FLOW_ECO=0``: the final database is the routed one, without the ECO

Detailed routing took 3 h 14 min, against 117 minutes for run r16 and 90 for run r13, for about the
same violations in each pass, so each pass ran slower on this machine rather than routing more.
With it the ECO round (about 80 minutes) and a whole sign-off run (about 35 minutes) could not both
end before the landing time. The final database of this run is therefore the routed database
(``FLOW_ECO=0``), and the ECO round was started beside its sign-off at low priority.

The ECO's own reading
---------------------

The ECO round read sign-off's extraction of the routed database (the same database as the final
one) before its repair::

   Corner slow before the ECO: worst setup slack -27.5 ps, worst hold slack -10.0 ps
   Corner typ before the ECO: worst setup slack 202.3 ps, worst hold slack -8.2 ps
   Corner fast before the ECO: worst setup slack 260.2 ps, worst hold slack -9.7 ps
   Round 1 starts at setup -27.5 ps, hold -10.0 ps, 72 slew and 0 capacitance violators

No path through the queue's gate enables is left among the setup misses, so 9420d12 removed run
r16's worst path. The worst setup path, ``acquire.rls.op_issue[9]`` to
``acquire.rls.mac.a_re_0[14]``, loses its time in its last two gates: an OA21x2 drives 30.7 fF at a
slew of 191 ps, and the OAI21x1 after it drives 16.6 fF, a long routed wire to one D pin, in 220 ps
with a slew of 289 ps. That is a placement and wire fault that the ECO repairs by sizing and
buffering, not a logic depth fault.

The worst hold path, -10.0 ps at SS, is a scan hop, ``acquire.rotation.dividers[0].divider.remainder[10]``
to ``tap_store.code_q[11]/SI``. The flow repaired scan hops to 5 ps on estimates (2ee7de3), and
sign-off's extraction reads them up to 15 ps worse, so 5 ps of margin was not enough for the scan
hops. The functional hold paths were repaired at 15 ps and none of them fails.

Whole sign-off
--------------

``signoff run signoff/trenchet_beq.toml -j 8 --out build/signoff/whole --record`` on the final
database, after the LEF and the three Liberty files from ``make views`` were copied into ``views/``,
had not printed its verdict at the landing time, 45 minutes after it started: DRC and the rtl check
were still running. Every other check had ended, and all passed apart from electrical and slack.
The mutants check passed with 4 survivors: the unit-gate reset term (review finding 19),
``stokes`` power_x[22], a counter carry in ``config_regs`` and the ``tap_store`` warm_slot_q condition.

The failing items, as sign-off printed them (paths shortened)::

   fail slew/func/SS: 72 pins over; worst _130929_/A 0.3555 ns (at most 0.32)
   fail hold/func/SS: -0.022754 ns, scan_in[2] to delay_line.even_q[9]/SI; 3 of 27727 endpoints miss
   fail hold/func/TT: -0.01607 ns, scan_in[2] to delay_line.even_q[9]/SI; 4 of 27727 endpoints miss
   fail hold/func/FF: -0.00969 ns, acquire.rotation.dividers[0].divider.remainder[10]/QN to
        tap_store.code_q[11]/SI; 6 of 27727 endpoints miss
   fail setup/func/SS: -0.027537 ns, acquire.rls.op_issue[9]/QN to acquire.rls.mac.a_re_0[14]/D;
        6 of 27750 endpoints miss, by 0.03204 ns in all

The shift mode reads the same hold misses and the same slews. The hold miss at SS and TT is a port
path: sign-off times ``scan_in[2]`` against the mean clock arrival of the registers, and the chain's
first register, ``delay_line.even_q[9]``, is clocked later than that, while the flow's own reading
of the same path was -1.6 ps. The rows in ``signoff/pending`` give each miss with its figure and
cause.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - Run r14 (after its ECO)
     - Run r18 (no ECO)
   * - Setup at SS
     - -85.4 ps (7 endpoints, -357.8 ps in all)
     - -27.5 ps (6 endpoints, -32.0 ps in all)
   * - Hold, worst corner
     - +2.0 ps at FF
     - -22.8 ps at SS (scan input)
   * - Slew over 320 ps
     - none
     - 72 pins
   * - Utilization, outline
     - 55.4%, 261.792 x 163.620 um
     - 54.92%, 261.792 x 163.620 um
   * - SLVT share
     - 15.25%
     - 15.06%
   * - Idle standard-cell power
     - 13.5%
     - 14.1%

The idle share rose from 13.5% to 14.1%. Run r18 differs from run r14 in the registered operand
selects, the queue's gate enables (the free entry under the write pointer now loads every cycle),
the hold repair by kind and the missing ECO, and this run does not separate their shares.

The worst path of each corner in the functional mode::

   SS setup  -27.5 ps  acquire.rls.op_issue[9] to acquire.rls.mac.a_re_0[14]
   SS hold   -22.8 ps  scan_in[2] to delay_line.even_q[9]/SI
   TT hold   -16.1 ps  scan_in[2] to delay_line.even_q[9]/SI
   FF hold    -9.7 ps  acquire.rotation.dividers[0].divider.remainder[10] to tap_store.code_q[11]/SI

Setup at TT and FF passes; their worst figures were not read for this record.

Own checks on the final database
--------------------------------

``make -k final-checks CHECKS_BUILD=build/checks_r18`` passed every check: floorplan (22 checks,
54.92%, aspect 1.6000), scan shift (17 chains, 13,291 flops flushed, longest chain 810), reset
(no control output unknown after 4 resets), Vt mix (SLVT 15.06%), idle power (14.1%) and the clock
tree at SS and FF. ``make check-views`` passed at SS, TT and
FF on the rebuilt views, with every port group within 39.2 ps (SS), 29.8 ps (TT) and 22.8 ps (FF)
of the block's own timing, against the check's 60 ps.

.. image:: r18_final.png
   :width: 800

The picture shows the final database with each cell coloured by the unit in its instance name,
with the legend beside it (``make picture`` without the unit map, because ``make report-units`` had
not ended at the landing time). Only registers keep their unit's name in the flat netlist, so most
logic is grey as other. Macros are dark grey.

Not done
--------

* The ECO round of this run (round 1, on sign-off's extraction of the same routed database) was
  started beside sign-off at low priority. Its repair ran in 686 s; its routing had not ended at
  the landing time, so no final database with the ECO has been judged.
* The scan-hop margin of 5 ps is too small for the extraction's spread on this design. A margin
  that covers it, or repair of the scan hops on sign-off's extraction only, has not been tried.
* The docs' figures (``doc/integration.rst``, ``doc/vt_power.rst``) are still run r14's.
* ``make report-units`` on the final database had not ended at the landing time, so this record
  gives no unit table and the picture is coloured by instance names.
* The verdict line, DRC and the rtl check of the whole sign-off run had not ended at the landing
  time, and ``runs/signoff.csv`` was not renewed.
