R39: release 1.4
================

Run R39 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
clone at 3ee61fc beside the locked limits, with an empty build folder and an
empty HOME, started at 04:54 and ended at 07:33 (2 h 39 min). Its routed database
equals R38's to the byte, and its ECO stage made the same change as trial
T21: one ``sg13g2_buf_8`` (``max_cap16866``) beside the inverter whose net
failed R38's sign-off.

Both verdicts are SIGNOFF OPEN, each with the ``top_layer`` tool row alone
open::

  SIGNOFF OPEN tympanum (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record
  SIGNOFF OPEN tympanum_revb (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, record

Electrical passed 28 of 28 items on both, goals 7 of 7 on the base and 11
of 11 on revision B (the power goals at 32.75 and 9.90 mW among them), and
faults 12 of 12 on the base, the new ``gate_clock_net_without_rule`` among
them. Every project script passed on both: ``reset-sim``, ``scan-sim``,
``clock-check``, ``em-check``, ``layer-check``, ``check-floorplan``,
``pad-check``, ``cell-kinds`` and ``revb-wire-check`` (566 trunk nets
unchanged). The GDS to tape out is ``build/revb/6_final.gds`` (sha256
c42e5c49...5890a06, from ``build/revb/6_final.odb``, sha256
c6d874b0...783fca36); the base's is f90d5c16...ebd787de697.

Figures
-------

::

  | Figure | R37, revision B (release 1.3) | R39, revision B (release 1.4) |
  | Power at the workload, typical (mW) | 32.75 | 31.44 |
  |   clock group (mW) | 9.90 | 8.50 |
  |   sequential group (mW) | 14.58 | 14.71 |
  |   combinational group (mW) | 4.40 | 4.37 |
  |   macro group (mW) | 1.19 | 1.19 |
  |   pad group (mW) | 2.68 | 2.67 |
  | `clk` arrival, slow, `make clock-check` (ns) | 3.511 to 3.887 | 1.452 to 1.810 |
  | `clk` skew, slow, `make clock-check` (ns) | 0.375 | 0.358 |
  | cells from the clk pad to a register | 23 to 28 | 8 to 11 |
  | clock trunk nets (with the rule) | 1,127 | 566 |
  | Setup, func (ns, slow / typical / fast) | +0.153 / +1.579 / +2.326 | +0.248 / +1.891 / +2.521 |
  | Setup, shift | +2.963 / +4.686 / +5.690 | +2.841 / +4.603 / +5.631 |
  | Setup, capture | +0.153 / +1.579 / +2.192 | +0.248 / +1.541 / +1.497 |
  | Hold, func | +0.172 / +0.094 / +0.044 | +0.171 / +0.117 / +0.068 |
  | Hold, shift | +0.172 / +0.094 / +0.044 | +0.171 / +0.117 / +0.068 |
  | Hold, capture | +0.172 / +0.094 / +0.044 | +0.171 / +0.117 / +0.068 |
  | Port skew, capture, slow (ns) | 0.220 | 0.397 |
  | Clock slew, typical (ps) | 116 | 103 |
  | Static IR drop, VDD (%) | 0.178 | 0.163 |
  | Supply EM, worst of the LEF limit, `make em-check` (%) | 18.11 | 18.99 |
  | Wire length (m) | 2.933 | 2.887 |
  | Cell area (um2) | 808,283 | 768,779 |
  | Placed cells | 45,784 | 43,645 |
  | hold and delay cells (`make cell-kinds`) | 2,782 | 1,191 |
  | delay-balance buffers (`make cell-kinds`) | 303 | 7 |

The clock figures are ``make clock-check``'s on each final database, the
cell counts ``make cell-kinds``'s, EM ``make em-check``'s, and the rest
sign-off's. The cells by kind are in the README.
