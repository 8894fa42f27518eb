Wire RC correlation of the global-route estimate
================================================

Placement, clock-tree synthesis and global route time the design with the
platform's wire RC (``setRC.tcl``), one set of values for every corner, while
sign-off times the slow corner on the extraction with its capacitance scaled
by 1.12 and the fast corner by 0.88. On run r07 the two disagreed by 1.58 ns.
The global-route database ``5_1_grt.odb`` read +0.148 ns of setup slack at
slow, and the extraction of its detailed route (``5_route.odb``, extracted
with the kit's ``rcx_patterns.rules`` at nominal) read -1.436 ns with a TNS
of -20.46 ns. This run fits the global-route estimate to that extraction,
layer by layer, and writes ``flow/gain_optimizer/wire_rc.tcl`` for the flow.

Method
------

``scripts/rc_correlation.py`` runs ``scripts/rc_correlation.tcl`` on
``5_1_grt.odb``. That session writes the ``estimate_parasitics
-global_routing`` SPEF once with the platform values, then once per layer
with unit capacitance on that layer alone and unit resistance on one via
layer, which gives every net's estimated length per layer and via count per
cut layer. A run of the placement estimate with unit wire RC gives every
net's Steiner length. The unit runs rebuild the platform estimate to
0.0005 fF on every net, and the script stops when they do not (it failed
with 31.5 fF on a copy of ``setRC.tcl`` with Metal3 changed). The routed
length per layer is read from the wires of ``5_route.odb``.

The capacitance per um of each layer is fitted by least squares over the
88,088 nets to the total extracted capacitance (coupling counted as
grounded, as sign-off reads it), and the resistance per um of each layer
together with the resistance of each via to the sum of the net's extracted
resistors. The file scales every capacitance by ``cap_scale`` of the corner
from ``flow/kit.tcl``. OpenROAD 26Q2 takes ``-corner`` on both
``set_layer_rc`` (layers and vias) and ``set_wire_rc``, and a session with
both corners loaded gave the estimate's capacitance at slow exactly
1.12/0.88 times that at fast. The file skips a corner that the session does
not define, so a session of one corner can source it.

Fitted values
-------------

Lengths are over all nets. The routed column is the fit of the same
extraction to the routed lengths, for comparison.

.. list-table::
   :header-rows: 1

   * - Layer
     - Estimated length (mm)
     - Routed length (mm)
     - C platform (fF/um)
     - C fitted (fF/um)
     - Ratio
     - C per routed um (fF/um)
     - R platform (ohm/um)
     - R fitted (ohm/um)
   * - Metal2
     - 2,041
     - 1,065
     - 0.169
     - 0.112
     - 0.66
     - 0.157
     - 2.54
     - 0.63
   * - Metal3
     - 1,925
     - 1,925
     - 0.183
     - 0.156
     - 0.85
     - 0.163
     - 1.54
     - 0.48
   * - Metal4
     - 1,216
     - 1,196
     - 0.166
     - 0.148
     - 0.89
     - 0.149
     - 0.63
     - 0.45
   * - Metal5
     - 1,555
     - 1,537
     - 0.086
     - 0.186
     - 2.17
     - 0.187
     - 0.68
     - 0.45

.. list-table::
   :header-rows: 1

   * - Via
     - Estimated count
     - Routed count
     - R platform (ohm)
     - R fitted (ohm)
   * - Via1
     - 559,298
     - 295,515
     - 2.0
     - 15.2
   * - Via2
     - 214,840
     - 286,960
     - 2.0
     - 12.9
   * - Via3
     - 51,371
     - 51,831
     - 2.0
     - 18.6
   * - Via4
     - 27,436
     - 32,434
     - 2.0
     - 23.0

The placement wire RC is fitted on the Steiner lengths: 0.184 fF/um and
1.45 ohm/um for signal nets (platform 0.173 and 2.07), 0.180 fF/um and
1.75 ohm/um for clock nets (platform 0.145 and 2.49). Global route uses
neither Metal1 nor TopMetal1, so they, TopVia1 and TopVia2 keep the
platform's values.

Per-net error, estimate over nominal extraction:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - C platform: total, p10, p50, p90
     - C fitted: total, p10, p50, p90
     - R platform: total, p50
     - R fitted: total, p50
   * - Signal
     - 84,709
     - 1.076, 1.00, 1.59, 3.56
     - 1.040, 0.84, 1.18, 2.50
     - 0.72, 0.67
     - 1.03, 1.10
   * - Signal, 100 um and longer
     - 12,910
     - 0.896, 0.60, 1.10, 1.46
     - 0.990, 0.83, 0.98, 1.23
     - 0.81, 0.77
     - 0.98, 1.00
   * - Clock
     - 3,379
     - 1.008, 0.70, 1.19, 1.65
     - 0.984, 0.84, 1.00, 1.30
     - 0.86, 0.81
     - 1.03, 1.05

The RMS capacitance error of signal nets falls from 9.35 to 4.13 fF, and
that of long signal nets from 23.3 to 10.2 fF.

Cause
-----

The platform's Metal5 capacitance is half the extracted value. The long
nets of this design cross the SRAMs on Metal5, and the critical paths are
made of them. For example ``wire2451`` (1,176 um, 1,159 um of it on Metal5)
is estimated at 102 fF with the platform values, 218 fF fitted, and
extracted at 211 fF. The platform's vias are 2 ohm against 13 to 23 ohm in
the extraction. The platform values also carry no corner scale, so the slow
corner missed the further 12%.

Timing
------

Each figure comes from a session of one corner (``scripts/rc_timing.tcl``),
because with two corners loaded the fit clock's latency mixes them. The func
constraints were read with ``::clock_tree_built`` set and every clock
propagated. Setup is at slow and hold at fast. The extraction is the r07
copies ``5_3_eco_setup_in_slow.spef`` (``*C_UNIT 1.12 PF``) and
``5_3_eco_setup_in_fast.spef`` (0.88), read with ``read_spef -corner`` on
``5_route.odb``, which holds the same netlist with the fill and antenna
diodes.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Database
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Failing endpoints
     - Hold WNS (ns)
   * - (a) ``setRC.tcl``, global-route estimate
     - ``5_1_grt.odb``
     - +0.148
     - 0
     - 0
     - +0.065
   * - (b) ``wire_rc.tcl``, global-route estimate
     - ``5_1_grt.odb``
     - -1.215
     - -52.64
     - 120
     - +0.021
   * - (c) extraction at sign-off's scale
     - ``5_route.odb``
     - -1.436
     - -20.46
     - 44
     - -0.005

Figure (c) is the one that the flow's extraction session of r07 reported
(``worst slack max -1.44``, ``tns max -20.46``). The slack of every register
data pin and output was compared between the sessions:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack (a) minus (c): p10, p50, p90 (ns)
     - Slack (b) minus (c): p10, p50, p90 (ns)
   * - Failing in (c), 44
     - +0.73, +1.81, +2.78
     - -0.43, -0.01, +0.71
   * - Below 0.5 ns in (c), 201
     - +0.09, +1.23, +2.41
     - -0.62, -0.20, +0.27
   * - Hold at fast, below 0.5 ns in (c), 17,919
     - -0.01, +0.01, +0.04
     - -0.01, +0.00, +0.02

Open items
----------

The fitted WNS is 0.22 ns better than the extraction's, outside the 0.1 ns
that was aimed at, and the estimate now fails more endpoints than the
extraction. The worst endpoint of (c), ``u_fit_engine.operand_b[8]``, reads
-0.277 ns in (b) against -1.436 ns. Its path drives nets of 0.1 to 0.3 pF
from ``sg13g2_buf_1`` and ``sg13g2_nor2_1`` cells, so the fitted estimate's
shortfall on these nets, up to 20% (``fanout1995`` 83 against 105 fF),
becomes over 1 ns. Their routed lengths agree with the global route within
11%, so the shortfall is coupling that varies with the neighbours and that a
value per layer cannot follow. A fit over nets of 100 um and longer
alone gave -1.223 ns and a TNS of -62.75 ns, so it was not kept.

The fitted estimate overstates short nets (1.43 times the extraction below
20 um, 1.23 times from 20 to 50 um). The estimate holds about twice the
routed Metal2 length and 1.9 times the routed Via1 count, and the excess
length sits on short nets (estimated length 2.0 times the routed one below
20 um, 1.02 above 800 um), which points at its connections from the pins to
the global routes. A value per layer cannot separate these from wire, so the
fitted Metal2 capacitance is low and paths of many short nets read
pessimistic.

The fit rests on one database, run r07. The resistance is fitted to the sum
of a net's resistors, not to its Elmore delay. ``wire_rc.tcl`` holds the
installed kit's values only. Under the kit update, which raises wire
capacitance by 10% on Metal1 to Metal5 and 6% on TopMetal1, it must be fitted
again on that kit's extraction. The placement wire RC was not checked in a
timing session, and the flow stages still source ``setRC.tcl``.

Commands::

  python3 scripts/rc_correlation.py --grt-db build/gain_optimizer/5_1_grt.odb \
      --routed-db build/gain_optimizer/5_route.odb \
      --extraction build/gain_optimizer/5_3_eco_setup_in.spef \
      --build BUILD --output flow/gain_optimizer/wire_rc.tcl
  DESIGN=gain_optimizer THREADS=4 RC=fitted CORNER=slow DB=build/gain_optimizer/5_1_grt.odb \
      openroad -no_init -exit scripts/rc_timing.tcl
