=====================================
Top sign-off findings and chain order
=====================================

.. sectnum::

The routed top of record top-04 was put through a whole run of the sign-off
command, with the tile's passing run of record tile-05 beside it. Most
groups passed: design, bench, coverage, size, structure, placement, grid,
macros, parasitics, corners, slack (36 items, both modes, SS, TT and FF),
electrical, lvs, power and gate-level simulation. Five checks failed.

Findings
========

The table below lists each failing check, its cause and what followed.

=============  =================================================  =========================================
Check          Report                                             Cause and fix
=============  =================================================  =========================================
crossings      68 crossings with no [[crossing]] entry            The configuration handshake was not
                                                                  listed. Its levels are now listed as
                                                                  synchronizers and the held mask as
                                                                  qualified data.
equiv, rtl     16 of 9,192 macro inputs differ: u_tile_N/         The flow put each top segment ahead of
               scan_in[0] and [2]                                 its tile's chains, so those tile pins
                                                                  lost the RTL's connection. The segment
                                                                  now follows the tile (this record).
constrained    17 outputs have no set_output_delay (scan_out,     scan_out is now timed in func with a
(early run)    func)                                              project budget of 100 ps.
ir             VDD 3.35%, VSS 1.75% (limit 1.7%)                  Open, see below.
=============  =================================================  =========================================

Chain order
===========

Chains 0 to 15 now run from their scan_in pin through the tile's two chains,
as the RTL threads them, and then through the band of top flops to scan_out.
The top was rebuilt from synthesis with this order in build/top2 and copied
into place. The scan trace after the tree and after routing holds 1,305 or
1,306 top flops behind each tile, the shift simulation passes on all 17
chains, and the final stage reports the figures below::

  setup       worst slack max 0.8
  hold        worst slack min 8.3
  cells       95130
  router markers 0

The sign-off structure check of that layout found four scan_out nets with
two drivers (scan_out[4], [9], [14] and [15]): the tile's chain output stayed
on the net named after the port while the port moved to the band's last
flop. A first try that moved the tile's output to a new net was worse (seven
such nets, and thirteen repair buffers left with an undriven input after the
later repair stages) and was taken back. The tile's net is now renamed in
place after threading, so that no connection changes. The layout is the same
(setup +0.8 ps, hold +8.3 ps, 95,130 cells, no router markers), and the
structure and equivalence checks of the sign-off command pass on it::

  PASS  structure    6 of 7 items passed (the seventh asked for the pending row to go)
  PASS  equiv        6 of 6 items passed

Static IR drop
==============

The drop at the bump sites (225 feed points a rail) missed the top's share of
1.7%. The worst VDD points, 63 of them over 2.5%, all lie on one row at
y = 261.63 um between x = 239 and 260 um, the first row of the north-west
quarter beside the inner corner of the notch. Without that row the worst VDD
drop is still 2.12%, at about (320, 40) um in the south strip and channel,
where the score input registers and their hold buffers sit. The grid needs
denser straps below M8 there and a strap that feeds the corner row from both
ends. This was not attempted in this run.

=========  =============  ======================
Rail       Worst drop     Worst without row 961
=========  =============  ======================
VDD        3.35%          2.12%
VSS        1.75%          1.75%
=========  =============  ======================
