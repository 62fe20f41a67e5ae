.. ==========================================================================
.. r09_trunk_rule.rst : clock trunk pieces off the trunk rule
.. ==========================================================================

====================================
Run r09: clock trunks and their rule
====================================

The physical specification allows no clock trunk wire off Metal4 and Metal5
or narrower or closer than the trunk rule (double width, double spacing).
The own trunk check found 378 such pieces in the layout of run r06. This
record sorts them by cause, gives the change made for each cause and the
trials that did not help, and lists what remains. Every count is the own
trunk check (``scripts/trunk_rule.py``, pin-access reach 0.5 um); the
tables were written by ``scripts/trunk_classes.py`` from the check's full
list and the routed DEF.

1. Pieces off the rule in run r06
=================================

The pieces sort into three causes. A piece of a trunk on Metal2 or Metal3,
or a Via2 or Via3 cut, is off the rule by layer where it lies farther than
0.5 um from the pin it serves. A piece on Metal4 or Metal5 narrower than
0.4 um is off by width, and a trunk wire nearer than 0.42 um to another net
is off by spacing.

.. table:: Run r06, pieces by cause, kind and layer

   =======  =====  ======  =====
   Cause    Piece  Layer   Count
   =======  =====  ======  =====
   width    wire   Metal4  121
   layer    wire   Metal3  79
   layer    via    Via3    69
   width    wire   Metal5  30
   width    patch  Metal4  25
   layer    patch  Metal3  21
   layer    wire   Metal2  18
   layer    via    Via2    11
   spacing  wire   Metal4  2
   spacing  wire   Metal5  1
   width    patch  Metal5  1
   =======  =====  ======  =====

The next table names the cell and pin nearest each piece.

.. table:: Run r06, pieces by the cell and pin nearest them

   =======  ================  ========  ======  =====
   Cause    Cell              Pin       Role    Count
   =======  ================  ========  ======  =====
   width    sg13g2_buf_8      X         output  93
   layer    sg13g2_buf_2      A         input   55
   layer    sg13g2_buf_8      A         input   39
   layer    sg13g2_slgcp_1    CLK       input   25
   width    sg13g2_buf_2      A         input   18
   layer    sg13g2_buf_1      A         input   18
   layer    sg13g2_buf_2      X         output  18
   width    sg13g2_buf_8      A         input   17
   layer    sg13g2_buf_4      X         output  15
   layer    sg13g2_buf_4      A         input   13
   width    sg13g2_buf_4      X         output  13
   layer    sg13g2_antennanp  A         input   10
   width    sg13g2_buf_4      A         input   8
   width    sg13g2_antennanp  A         input   7
   width    sg13g2_slgcp_1    CLK       input   6
   width    sg13g2_buf_1      A         input   5
   layer    sg13g2_buf_8      X         output  3
   width    port              clk_apb   port    2
   width    port              clk_core  port    2
   width    port              clk_link  port    2
   layer    sg13g2_buf_16     A         input   2
   width    sg13g2_buf_16     X         output  2
   width    sg13g2_buf_16     A         input   2
   spacing  sg13g2_buf_2      A         input   1
   spacing  sg13g2_buf_16     X         output  1
   spacing  sg13g2_buf_4      A         input   1
   =======  ================  ========  ======  =====

The table below gives the distance of each piece from that pin.

.. table:: Run r06, pieces by distance from that pin (um)

   =======  ==========  =====
   Cause    Distance    Count
   =======  ==========  =====
   layer    0.5 to 1    76
   layer    1 to 2      34
   layer    under 0.5   88
   spacing  2 and over  3
   width    0.5 to 1    17
   width    1 to 2      6
   width    2 and over  41
   width    under 0.5   113
   =======  ==========  =====

The 198 pieces off by layer serve 94 pins. Each is a jog on Metal2 or Metal3
from the pin to a via stack that stands beside it, because the place above
the pin on Metal4 or Metal3 was taken. The table gives the wire of other nets
found within reach of those pins (a pin counts once under each kind found).

.. table:: Run r06, other wire over the 94 pins with pieces off the trunk layers

   ======  ======================  ====
   Layer   Wire                    Pins
   ======  ======================  ====
   Metal3  signal                  48
   Metal4  clock leaf              35
   Metal4  other trunk             33
   Metal2  signal                  28
   Metal4  signal                  24
   Metal3  clock leaf              21
   Metal4  trunk of the same cell  19
   Metal3  trunk of the same cell  4
   Metal2  clock leaf              3
   Metal3  other trunk             1
   ======  ======================  ====

The geometry around the pins was read from the DEF, and a few pins of each
kind were looked at in zoomed pictures of the layout. In the case of the
depth unit's breakpoint gates, the Metal4 of the neighbouring gate's trunk
runs over the input of the root buffer, and the trunk reaches that input by
a 0.9 um jog on Metal3.

The 177 pieces off by width are the router's tapers. Near each pin it
reaches, the router draws a trunk at the layer's own width for about 2.3 um
and writes it as TAPER (``805 um of the wire of nets with a non-default
rule are written as TAPER``). Most of them lie at the outputs of the
``sg13g2_buf_8`` cells that drive the trunks.

2. Changes
==========

Three approaches were tried, each against the causes above. Only the first
is in the flow.

.. table:: Attempts on the trunk rule

   ========  ====================================================  ======  =====  =======  =====  ==============
   Attempt   Change                                                Layer   Width  Spacing  Total  Outcome
   ========  ====================================================  ======  =====  =======  =====  ==============
   before    run r06                                               198     177    3        378
   1         clock leaves held to Metal2 and Metal3 (trial,        132     164    5        301    kept
             before widening)
   1         and tapered trunk wire widened to the rule where its  134     9      5        148    kept (run r09)
             spacing is free
   2         trunks routed ahead of the signals                    198     177    3        378    no effect
   3         nets around the 67 pins ripped up, the trunks there   177     7      4        188    worse, dropped
             routed first, and buffers between two trunks sized
             up to ``sg13g2_buf_4``
   trial     clock buffers and gates padded by two sites           132     7      2        141    not adopted
   trial     vias kept inside the pins up to Metal4                132     9      5        146    no effect
   ========  ====================================================  ======  =====  =======  =====  ==============

Attempt 1 takes the clock leaves off Metal4, where their wire had covered
35 of the 94 pins, and adds a stage after the routed ECO that widens the
router's tapered trunk wire to the rule wherever the rule's spacing to every
other net is free (``scripts/trunk_widen.py``, stage ``trunks``). The design
is read back from the widened DEF and the router's own check must find no
marker. In run r09 the stage widened 1,343 tapered pieces and kept 77 at the
layer's width, and the router found 0 markers.

Attempt 2 was made twice. Naming the trunks as the router's first nets gave
the same layout bit for bit. Routing the trunks alone first, with the other
nets' guides taken away, routed every net in the first pass all the same,
and the second pass left 2,596 violations.

Attempt 3 ripped up every net with wire on Metal2 to Metal4 within 1 um of
the 67 pins left after attempt 1, routed the trunks of those pins first, and
sized the ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells between two trunks up
to ``sg13g2_buf_4``, whose input and output pins lie farther apart. The
rerouted signals took the places above other trunk pins, and the count rose
to 188.

The trials of attempts 2 and 3 and the two single trials were made on the
routed layouts of runs r06 and r09, with the router alone and without the
repairs of a full run.

3. What remains
===============

The flow of commit d499e75 (run r10, the layout that was signed off next)
leaves 148 pieces. The tables below sort them as those of run r06.

.. table:: Run r10, pieces by cause, kind and layer

   =======  =====  ======  =====
   Cause    Piece  Layer   Count
   =======  =====  ======  =====
   layer    wire   Metal3  56
   layer    via    Via3    47
   layer    patch  Metal3  17
   layer    wire   Metal2  8
   layer    via    Via2    6
   width    wire   Metal4  5
   width    patch  Metal4  4
   spacing  wire   Metal5  3
   spacing  wire   Metal4  2
   =======  =====  ======  =====

The next table names the cell and pin nearest each piece.

.. table:: Run r10, pieces by the cell and pin nearest them

   =======  ================  ========  ======  =====
   Cause    Cell              Pin       Role    Count
   =======  ================  ========  ======  =====
   layer    sg13g2_buf_2      A         input   37
   layer    sg13g2_slgcp_1    CLK       input   28
   layer    sg13g2_buf_8      A         input   21
   layer    sg13g2_buf_4      X         output  13
   layer    sg13g2_buf_2      X         output  12
   layer    sg13g2_buf_4      A         input   10
   layer    sg13g2_slgcp_1    GCLK      output  4
   layer    sg13g2_antennanp  A         input   4
   layer    sg13g2_buf_8      X         output  3
   spacing  sg13g2_buf_2      A         input   2
   layer    sg13g2_buf_1      A         input   2
   width    sg13g2_buf_8      A         input   2
   spacing  sg13g2_buf_4      A         input   2
   width    sg13g2_slgcp_1    CLK       input   2
   width    port              clk_apb   port    1
   width    port              clk_core  port    1
   width    port              clk_link  port    1
   width    sg13g2_buf_2      A         input   1
   width    sg13g2_buf_4      A         input   1
   spacing  sg13g2_slgcp_1    CLK       input   1
   =======  ================  ========  ======  =====

The last table gives the other wire over the 67 pins where pieces leave the
trunk layers.

.. table:: Run r10, other wire over the 67 pins with pieces off the trunk layers

   ======  ======================  ====
   Layer   Wire                    Pins
   ======  ======================  ====
   Metal3  signal                  42
   Metal4  other trunk             34
   Metal2  signal                  25
   Metal4  signal                  20
   Metal4  trunk of the same cell  17
   Metal3  clock leaf              14
   Metal2  clock leaf              4
   Metal3  trunk of the same cell  1
   ======  ======================  ====

A last step was added to the trunk stage (commit ed6f5a6). The router pads
each via of a stack on Metal2 and Metal3 with a patch on one side of the via,
and 17 such patches at trunk pins reached out of the pin's 0.5 um. The stage
now turns such a patch to the via's other side, or centres it, where it then
stays by the pin and clear of other nets. On the layout of run r10 it turned
12 patches, the router's check stayed clean, and the sign-off's DRC of that
layout found no marker, which left 136 pieces: 122 off the layers, 9 too
narrow and 5 too close. The release run r13 builds the same.

The 134 pieces off by layer of run r10 remain at 67 pins where the Metal4 above the pin
holds another trunk (34 pins), the cell's other trunk (17) or a signal
(20), or where Metal2 and Metal3 hold signals over the pin. The nine pieces
off by width are tapers that lie nearer than 0.42 um to another net, among
them the wires from the three clock ports, whose pins lie 0.415 um from the
``rst_core_n`` pin. The item stays open in ``signoff/pending`` with this
count, 136 since the patch step.

4. Not checked
==============

The widened wire was checked by the router's own rules and by the sign-off's
DRC run on the layout of run r10 (run r11). The trials were not carried to
GDS, and their timing was not read.
