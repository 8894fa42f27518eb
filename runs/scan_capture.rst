Scan capture timing
===================

The sign-off times two modes, func and shift. In shift mode scan_enable is
high, so every flip-flop's functional input is left untimed, and a capture
cycle (one scan_clk edge with test_mode high and scan_enable low) was not
timed by any run before this one. ``make scan-capture`` and ``make
scan-capture-eco`` now time it on a final layout with
``constraints/gain_optimizer.capture.sdc``. These constraints are those of
shift mode with scan_enable held low: scan_clk at 40 ns, the same
uncertainty, derates and port delays, rst_n held high. Each corner is timed
in an OpenROAD session of its own, on the finish stage's extraction of that
corner. The check fails on a negative setup or hold slack at any endpoint,
and on a flip-flop D pin that scan_clk does not time unless a tie cell drives
it.

The check was run on the final databases of run r19 (release 1.2, frozen
design and kit-update ECO, equal to run r18's), with the scripts of the
commit that adds it. Nothing in the layout was changed.

Results
-------

.. list-table:: Capture timing on run r19's final layouts (ns)
   :header-rows: 1

   * - Configuration, corner
     - Worst setup, D pins
     - Worst hold, D pins
     - Worst setup, every endpoint
     - Worst hold, every endpoint
   * - frozen, slow
     - +19.502
     - +0.300
     - +17.140
     - +0.260
   * - frozen, fast
     - +21.630
     - +0.095
     - +18.082
     - +0.085
   * - ECO, slow
     - +19.309
     - +0.292
     - +17.054
     - +0.275
   * - ECO, fast
     - +21.562
     - +0.092
     - +18.038
     - +0.087

Every endpoint includes the flip-flops' scan inputs. Their hold check stays
with scan_enable low, because the cell's hold arc carries no condition, so
the worst hold over every endpoint, on a scan input, equals the worst hold
at fast that sign-off reports (+0.085 ns frozen, +0.087 ns ECO). The worst
functional capture path at fast runs from the configuration shadow register
to the frame configuration register:

::

  Startpoint: u_input_stage.shadow_offset[58]$_DFF_
  Endpoint: frame_config[58]$_DFF_
     0.84    0.84   clock network delay (propagated)
     0.13    0.97 v u_input_stage.shadow_offset[58]$_DFF_/Q (sg13g2_sdfrbpq_1)
     0.00    0.97 v frame_config[58]$_DFF_/D (sg13g2_sdfrbpq_1)
     0.96    0.96   clock network delay (propagated)
     0.05    1.01   clock uncertainty
    -0.04    0.97   clock reconvergence pessimism
    -0.09    0.88   library hold time
             0.10   slack (MET)

The launch and capture clock paths are 0.12 ns apart at fast, and the path
meets hold with no delay cell on it.

Setup is far from any limit at 40 ns. The worst setup path over every
endpoint is a scan port path, whose input delay is 16 ns.

Tied inputs
-----------

Of the 12,003 flip-flop D pins, 11,992 are timed and 11 are driven by a tie
cell. Two are set-once flags that load a 1 after reset (the reset
synchronizer's first stage and ``u_input_stage.frame_started``). The other
nine hold a constant in functional mode, because synthesis keeps every
register of the RTL by name for the rtl check:

* bit 1 of both partial products in both square lanes (``product_high[1]``,
  ``product_low[1]``), which is 0 for every square;
* ``u_input_stage.committed_config[39]`` to ``[41]``, reset to 0 with a 0 at
  D;
* bit 15 of ``table_base`` in both apply lanes, which every entry of the base
  table sets and which has no reset.

These nine flip-flops serve only as scan cells. They are listed in the
README's open items.

Bad input
---------

``make scan-capture-bad`` times the frozen layout at fast with the capture
constraints' hold uncertainty raised from 0.05 to 0.5 ns. The check fails
as it must:

::

  every endpoint: worst setup 18.082 ns, worst hold -0.365 ns
  FAIL scan_capture: hold -0.365 ns at fast

Not covered
-----------

Only a capture at the scan_clk rate is timed. A capture at the core_clk rate
(a launch and capture pair for a transition-fault test) would need its own
mode and clock definitions, and is not timed. The capture with rst_n low is
not timed either, because rst_n must be high for the whole test.
