Routed ECO on second_pass
=========================

The routed ECO (flow/eco.tcl) is now the stage that writes 6_final.odb, and global route repairs
slew and capacitance with the placement margins. Both were tried on copies of second_pass's
databases (flow of cd513b9, RTL of 387b1ec) with 4 threads, before any full pass of this flow. The
ECO read second_pass's 6_final.odb, renamed as 6_1_fill.odb, with sign-off's extraction of that
database for the three corners.

Electrical misses of second_pass
--------------------------------

Sign-off counted 712 slew misses at slow (worst 3.70 ns on B_ADDR[5] of the session SRAMs 1 and 3,
against 0.595 ns) and 181 capacitance misses (worst 1,073 fF on place51370/X, against 600 fF). We
read each listed pin's net in the database and grouped the nets by their driver.

.. list-table::
   :header-rows: 1

   * - driver of the net
     - slew misses (nets)
     - capacitance misses
   * - placement repair buffer (``place*``), mostly buf_2, on a net of about 1 mm
     - 531 (156)
     - 138
   * - gate of size 1 on a long net
     - 67 (27)
     - 6
   * - register on a long net
     - 57 (15)
     - 27
   * - net from a far driver into one SRAM
     - 23 (14)
     - 0
   * - net shared by two SRAMs
     - 16 (5)
     - 0
   * - SRAM output on a net of 250 to 400 um (64 fF limit)
     - 0
     - 7
   * - gate of size 2 or 4, long-wire buffer, port
     - 18 (7)
     - 3

Three things lie behind most of them. No repair ran after detailed routing, since the ECO was not
in the chain. Global route repaired without a margin, and its estimate gives a long net well under
its routed capacitance: on a sample of 2,626 nets, nets that global route put at 160 to 320 fF were
extracted at a median of 1.36 times that, and nets over 320 fF at 1.53 times. On the 148 nets of
the capacitance misses that we could match, a margin of 20% would have caught 72 at global route
and one of 40% would have caught 138. Finally, repair_design put many of its long-wire buffers away
from the wire they repeat: in second_pass's final database 279 of them stand more than 20 um
outside the box of their driver and loads, 235 by over 100 um. The worst miss is one of these. Its
buffer (wire69572) stands 430 um west of both its driver and the two SRAM pins that it drives, and
the net runs out to it and back.

The placement repair buffers were already on nets of about 950 um (median) when placement repair
put them in, and second_pass placed with improve_placement and the older placement repair, which
the flow no longer uses. The gates of size 1 are what the weak-driver sizing of c8cc0fb and
a6bcfcd now takes at placement.

Repair after global route
-------------------------

Global route now runs repair_design with the placement margins (20% on slew and capacitance).
Before it, each SRAM pin whose net reaches more than 300 um (inputs) or 150 um (outputs) from it
gets a buffer at the pin, and after the repairs every new buffer that stands more than 20 um outside
the box of its driver and loads is moved into it before legalization. The figures are from
second_pass's 5_1_grt.odb, on global-route parasitics, with the stage's sequence up to its
incremental reroute (its timing repair left out).

.. list-table::
   :header-rows: 1

   * - step
     - slew misses
     - capacitance misses
     - setup WNS / TNS, slow (ns)
   * - second_pass's global route, repaired without margins
     - 81
     - 14
     - -5.058 / -3,855
   * - repair_design with the margins only, legalized and routed again
     - 14
     - 0
     - -5.121 / -3,832
   * - with 863 SRAM pin buffers and 130 buffers pulled in
     - 0
     - 0
     - -5.150 / -3,714

The 14 misses left by the margins alone were nine SRAM address pins and the loads of one net whose
new long-wire buffer stood 2 mm west of its loads. The stage's own report (5_grt.txt) now gives the
counts.

Routed ECO
----------

The ECO reads the routed database with the extraction of each corner and times it with
constraints/eco.sdc, the flow's budgets with the ``scan_shift`` port budgets added beside them, so
that hold repair sees the shift paths from and to the ports. repair_design runs with the placement
margins. Hold is repaired at every corner with a setup margin of 0, and a round that costs setup is
taken out again. Setup repair follows. New and resized cells are legalized among locked
neighbours, the touched nets are routed again, and antenna rounds repeat until check_antennas reads 0.

The first run (trial 1) had the stage without the steps added after it: no buffers at SRAM pins that
still break a limit, no repeaters, no pulling in of misplaced buffers, and buf_1 allowed. It ran to
the end in 137 minutes with 3 threads (routing 70 minutes, one antenna round of 51 nets 50 more):

.. list-table::
   :header-rows: 1

   * - figure, routed and extracted
     - before (second_pass)
     - after trial 1
   * - slew misses, slow / typ / fast
     - 712 / 147 / 47
     - 290 / 132 / 66
   * - capacitance misses, slow / typ / fast
     - 181 / 144 / 88
     - 41 / 18 / 12
   * - setup WNS / TNS, slow, ``func`` and ``mbist`` (ns)
     - -7.913 / -6,287
     - -10.015 / -6,540
   * - setup WNS, typ / fast, ``func`` (ns)
     - -2.989 / +0.001
     - -3.776 / -0.190
   * - hold slow / fast / typ, ``func`` and ``mbist`` (ns, failing endpoints)
     - -0.327 (40) / -0.318 (154) / -0.333 (52)
     - -0.490 (4) / -0.606 (46) / -0.589 (25)
   * - hold slow / fast / typ, ``scan_shift`` (ns, failing endpoints)
     - -1.407 (120) / -0.665 (236) / -0.956 (135)
     - -0.490 (4) / -0.606 (46) / -0.589 (26)
   * - router violations, antenna nets, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - cells added or resized, nets routed again
     -
     - 1,196, 2,393

The flow's routed timing report counts the misses as sign-off does: on sign-off's own extraction
of second_pass it reads 712 slew and 181 capacitance misses at slow (180 in ``scan_shift``), the
figures of sign-off's report.

In the session the repairs looked clean (hold +0.050 ns or better at every corner, setup -7.254 ns
after setup repair), but the new and rerouted nets came out of extraction far heavier than their
placement estimate. The worst path after the ECO runs through a nor3_2 that now takes 4.5 ns to
drive a new long-wire buffer (wire70378) and through a new buf_1 (fanout70371, 1.07 ns). The hold
misses left are new ones on scan paths in the straddle store and the front end, 4 at slow and 46 at
fast. In the session, 126 slew pins were still over the limit after repair_design: the nets of
placement buffers and registers of 1 to 2 mm that repair_design timed on the extraction but left
alone, because its own estimate of the same nets is under the limit.

The stage now repairs those nets as well. The front part of the final stage, run on the same
database in one thread up to its incremental global route, gave:

.. list-table::
   :header-rows: 1

   * - step (in the ECO's session)
     - setup WNS / TNS, slow (ns)
     - hold slow / fast / typ (ns)
     - slew / capacitance misses
   * - routed, extracted
     - -7.913 / -6,287
     - -1.407 / -0.665 / -0.956
     - 712 / 182
   * - after repair_design, 4 SRAM pin buffers and 64 repeaters
     - -7.277 / -4,778
     - -1.407 / -0.665 / -0.956
     - 0 / 1
   * - after the hold round (835 buffers, setup kept)
     - -7.277 / -4,777
     - +0.063 / +0.050 / +0.062
     -
   * - after setup repair, legalized
     - -6.532 / -4,683
     - +0.063 / +0.050 / +0.062
     - 0 / 1

The capacitance miss left is the core clock mux's output (0.70 pF against 0.60), which
repair_design does not touch, since it drives the clock tree.

Open
----

- Setup after the ECO is worse than before it once the new nets are routed and extracted (-10.02
  against -7.91 ns at slow in trial 1). The hold rounds are judged in the ECO's session, where the new
  nets carry placement estimates, so the guard did not see it. No full routed run of the final stage
  has been made.
- The bad-input test of the hold guard (``make eco-bad``, tests/eco/hold_refused.tcl) has not been
  seen to pass. In its own session the hold repair legalized as it went, which the ECO's session
  does not, and stopped on cells that it could not place (DPL-0036, with the decap in place) and then
  on an incremental global route that found no segment at a pin (GRT-0703), before the round could
  be judged.
- Trial 2, the final stage run again on trial 1's database, was stopped in its detailed route (27,782 violations after the first pass) when the time
  for these trials ran out, so the repeaters, SRAM pin buffers and pulled-in buffers are judged only
  in the ECO's session.
- Global route was tried on its repair only (5_1_grt.odb of second_pass), not as a whole stage with
  its first global route, timing repair and antenna diodes.
- The core clock mux's output capacitance (0.70 pF against 0.60) is left to the clock tree stage.

Trial on outline_pass
---------------------

The ECO of ab44aee ran on a copy of outline_pass's routed database (its 6_final.odb as
6_1_fill.odb, with the flow's extraction, slow capacitance including the fill margin) at 6 threads:
repair, hold rounds, setup repair, incremental route and three antenna rounds (19, then 1, then 0
nets; the last one was ``seg_src_port[5]`` through a hold cell). About two hours on a loaded
machine. From ``build/flow/reports/6_eco_timing_func.txt`` and ``6_eco_timing_scan_shift.txt``:

.. list-table::
   :header-rows: 1

   * - figure, flow's extraction with the fill margin
     - outline_pass before the ECO
     - after the ECO
   * - setup WNS / TNS, slow, ``func``
     - -0.527 / -6.140 ns, 62 endpoints
     - -0.359 / -4.146 ns, 47 endpoints
   * - hold slow / fast / typ, ``func``
     - +0.093 / -0.013 / +0.028 ns
     - +0.225 / +0.041 / +0.100 ns
   * - hold slow / fast / typ, ``scan_shift`` (shift budgets included)
     - -0.285 / -0.162 / -0.196 ns
     - +0.185 / +0.049 / +0.105 ns
   * - pins over slew or capacitance, every corner
     - not counted by the flow then (sign-off: 1 capacitance pin)
     - 0
   * - router violations, antenna nets
     - 0, 0
     - 0, 0

Here the ECO met hold in both modes and traded no setup; setup got 0.17 ns better. It has not been
signed off, and the database did not go through GDS, fill and sign-off in this trial.

The global-route stage of ab44aee was run whole on a copy of outline_pass's 4_3_repair.odb. It
buffered every SRAM pin whose net reaches far, and with the placer started each insert_buffer
legalized the whole placement, about 4 minutes each at 119,865 cells; it was stopped after 12
inserts in 45 minutes. The stage now buffers only the SRAM pins that repair_design leaves over a
limit. Run again (13 minutes at 4 threads), from ``5_grt.txt``::

  repaired                 setup WNS   -0.942  TNS    -156.486  hold slow   0.195  fast   0.052  typ   0.110
  global route             pins over max slew 17, over max capacitance 2
  after repair_design      pins over max slew 0, over max capacitance 0
  repaired, legalized      pins over max slew 11, over max capacitance 0
  SRAM pins given a buffer: 1
  new buffers pulled back to their nets: 17

outline_pass's own global route, without these steps, repaired to -0.911 ns.

Hand-off views of the outline_pass trial
----------------------------------------

``make views``, ``make views-check`` and ``make views-arcs`` ran at 3dffba9 on a copy of the ECO
trial's database (2 threads). The view set is complete and every check passes (LEF 767 pins for
767 block terminals, SDC per mode read alone with no unconstrained endpoint). ``make views-arcs``
times every port at slow and fast on the full database with its SPEF and on the LEF and Liberty
views, both from the ``func`` SDC view. The worst port of each interface, from
``build/reports/views_arcs.txt`` (difference is the model's arc less the block's)::

  corner check                port               block    model  diff ps
  slow   setup                seg_len[8]         2.099    2.099     -0.0
  slow   hold                 seg_src_port[7]    1.897    1.897     -0.0
  slow   output-max           vrd_length[10]     5.069    5.069     -0.0
  slow   output-min           seg_ready          3.214    3.220      6.5
  slow   output-min           vrd_lun[0]         3.027    4.481   1453.8
  slow   output-min           ahb_hrdata[15]     1.262    1.271      9.0
  fast   setup                seg_len[2]         0.696    0.696      0.0
  fast   output-max           vrd_itt[17]        2.030    2.030     -0.0
  fast   output-min           vrd_lun[0]         1.286    1.866    580.6

Over all 432 inputs and 324 outputs, input setup and hold and the longest clock-to-output agree
within 0.2 ps. The shortest clock-to-output of the 125 ``vrd_*`` outputs is late in the models by
up to 1.65 ns at slow and 0.66 ns at fast (``vrd_itt[18]``), because write_timing_model gives each
output arc one table, from its slowest path. The integration notes ask the chip to time hold
behind ``vrd_*`` flat or against the block's own minimum.
