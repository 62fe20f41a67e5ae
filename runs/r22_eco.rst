.. ==========================================================================
.. r22_eco.rst : STATUS bit 2 as a metal-only ECO on the spares
.. ==========================================================================

==========================================================
Run r22: STATUS bit 2 as a metal-only ECO on the spares
==========================================================

Release 1.4 adds ``STATUS`` bit 2, DROPPED, on the release 1.3 base layers
(physical specification, section 11.8). This run rebuilt release 1.3 with
``make gds`` and made the change with ``make eco-gds`` in the working
checkout, on the flow of commits f44d9a9 to e45bb4a, with 8 threads. The
sign-off command ran on the ECO layout with ``--only lock, frozen, goals,
structure, crossings, slack, electrical, routing, antenna, placement,
equiv, rtl, clocks``, and the own checks, the digest and the XOR ran on
both layouts. DRC, LVS, IR drop, power, the gate-level bench, coverage and
the mutants were left to the release run r23.

1. Mapping and proof
====================

The first change file built the clear of the flag with one
``sg13g2_a21oi_1`` on the address decode and ``write_now``. The
equivalence checker, guided by the frozen synthesis, found
``apb_prdata[2]`` different after 13.5 minutes and named the gate: an
a21oi gives ``write_now`` and not ``COUNT_CLEAR``, where the clear needs
both. A ``sg13g2_nand2_1`` and a ``sg13g2_nor2_1`` replaced it, and with
the patched synthesis as hints the proof took 25 seconds::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
   replace, with registers free (not paired one to one), assuming inputs held at
   constants: scan_en=0, scan_mode=0

The change's nets lie far apart. The address decode stands near
(650, 520) um, the drop strobe ``u_out_fifo.count_dropped`` at (548, 170)
um, the execute-state decode at (140, 805) um and the answer register at
(317, 877) um, so no spare reaches them all. The mapping carries each long
net on ``sg13g2_buf_2`` spares. A greedy chain stopped where the only
repeater within a gate's 100 um stood behind the driver, so the chains are
now the fewest repeaters by a shortest-path search. A gate with two remote
inputs found no second repeater within reach, since a group holds one
``sg13g2_buf_2``, and the change file places each gate beside the nets
that it reads most (``near=``).

Counted as covering, the groups' own tie lines left no free spare near the
address decode: every input of a group lies under its tie line, and every
output under one of them. The mapping leaves the group's ties out of the
cover test, and the routing stage routes a tie line again where it still
lies over an input that it lost (section 2). The first mapping tapped
``net13510``, a copy of the decode with 0.225 ns of setup on the
placement estimate, which the tap cut to 0.197 ns. A tapped copy must now
keep 0.47 ns, and ``_001140_`` took its place.

2. Routing
==========

The routing stage went through four forms before it checked clean:

* With each tapped net held and its branch routed to the nearest old pin,
  the router found no way into five of those pins (``DRT-0073 No access
  point for _054472_/B``), because the held via shut them in.
* With the tapped nets left as ordinary nets with their wiring, the router
  routed all eleven anew, on Metal2 to Metal5, and none kept its old
  shapes.
* With the held via on the anchor pin left out of the scratch layout, the
  router entered each pin beside the old via, which the merged layout kept:
  20 markers (``Cut Short``, ``Tie``).
* The splice now replaces the router's via on the anchor pin by a Metal2
  jog to the old via, with one patch over both landings, and the merged
  layout checks clean.

The stage's check on the merged layout::

   held nets differing from the base                          0  pass
   tapped nets missing old shapes                             0  pass
   new shapes on Metal4 or above                              0  pass
   trimmed nets losing shapes on Metal4 or above              0  pass
   router markers                                             0  pass
   opens on changed nets                                      0  pass
   nets rerouted (entries that differ from the base)         56

The 56 nets are the 24 new ones, the 11 tapped nets and 21 tie and
next-state nets that lost a pin. Every new wire lies on Metal2 and Metal3,
and on Metal1 only at the pins. Three tie lines, ``spare_g298_low_1``,
``spare_g274_low_2`` and ``spare_g107_low_1``, still lay over inputs that
they lost and were routed again within their groups. The close-ups show
the spares of the address decode on the ECO layout and on release 1.3.

.. image:: r22_closeup_eco.png
   :width: 400

.. image:: r22_closeup_release_1.3.png
   :width: 400

3. Spares used
==============

The table gives each spare with its type, group and role, its distance to
the net that it taps and to its load, and its worst setup and hold slack
through its inputs before routing (placement estimate, with the change)
and after it (extracted), from ``make eco-record``.

.. table:: Spares of the change, run r22

   ============================  =====  =====  ==========================================  =======  =======  =======  =======  =======  =======
   Spare                         Type   Group  Role                                         Tap um  Load um    Setup   routed     Hold   routed
   ============================  =====  =====  ==========================================  =======  =======  =======  =======  =======  =======
   spare_g105_buf_0              buf    105    status_select_n_b repeater 1                  183.6    129.6    2.013    2.201    1.194    1.153
   spare_g106_buf_0              buf    106    status_select_n_b repeater 2                  129.6    129.6    2.013    2.201    1.194    1.153
   spare_g107_buf_0              buf    107    status_select_n_b repeater 3                  129.6     14.6    2.013    2.201    1.194    1.153
   spare_g107_nand2_0            nand2  107    status_select_n                                14.6      4.7    2.013    2.201    0.499    0.515
   spare_g107_nor2_0             nor2   107    status_read                                    47.3     89.4    2.013    2.201    0.499    0.500
   spare_g222_mux2_0             mux2   222    answer_next                                   144.2     69.0    0.451    0.745    0.472    0.458
   spare_g255_buf_0              buf    255    u_regs_dropped_to_answer_next repeater 2      127.1    129.6    4.013    4.154    0.792    0.747
   spare_g257_buf_0              buf    257    u_regs_dropped_to_answer_next repeater 3      129.6    129.6    4.013    4.154    0.792    0.747
   spare_g258_buf_0              buf    258    u_regs_dropped_to_answer_next repeater 4      129.6    129.6    4.013    4.154    0.792    0.747
   spare_g259_buf_0              buf    259    u_regs_dropped_to_answer_next repeater 5      129.6    183.0    4.013    4.154    0.792    0.747
   spare_g260_buf_0              buf    260    u_regs_dropped_to_answer_next repeater 6      183.0    144.2    4.013    4.154    0.792    0.747
   spare_g264_buf_0              buf    264    u_regs_dropped_to_answer_next repeater 1       75.2    127.1    4.013    4.154    0.792    0.747
   spare_g274_a21oi_0            a21oi  274    flag_next_n                                    16.3      3.3    2.894    2.998    0.295    0.290
   spare_g274_buf_0              buf    274    clear_n_to_flag_next_n repeater 5             129.2      5.5    2.894    2.998    0.955    0.860
   spare_g274_flop_clk_core_0    flop   274    u_regs.dropped                                 22.2    119.0    2.894    2.998    0.295    0.290
   spare_g274_inv_1              inv    274    flag_next                                       3.3     22.2    2.894    2.998    0.295    0.290
   spare_g275_buf_0              buf    275    clear_n_to_flag_next_n repeater 4             129.2    129.2    2.894    2.998    0.955    0.860
   spare_g277_buf_0              buf    277    clear_n_to_flag_next_n repeater 3             128.4    129.2    2.894    2.998    0.955    0.860
   spare_g286_buf_0              buf    286    clear_n_to_flag_next_n repeater 2             127.1    128.4    2.894    2.998    0.955    0.860
   spare_g298_buf_0              buf    298    clear_n_to_flag_next_n repeater 1              12.4    127.1    2.894    2.998    0.955    0.860
   spare_g298_nand2_0            nand2  298    clear_address_n                                44.4      3.8    2.894    3.036    0.955    0.865
   spare_g298_nand2_1            nand2  298    clear_n                                        31.1     12.4    2.894    2.998    0.955    0.860
   spare_g298_nor2_0             nor2   298    clear_select                                   25.8      1.6    2.894    3.036    0.955    0.860
   spare_g392_buf_0              buf    392    status_read_a repeater 1                      163.9     47.3    4.722    4.826    0.522    0.500
   spare_g395_buf_0              buf    395    status_read_to_answer_next repeater 1          89.4    131.0    2.013    2.201    0.499    0.500
   ============================  =====  =====  ==========================================  =======  =======  =======  =======  =======  =======

Every path through a tapped net kept +0.45 ns of setup or more on the
estimate with the added loads, the least on the old next state of the
answer bit (``_031411_``), which now passes the multiplexer. On the routed
layout the tapped nets keep +0.745 ns of setup (``_031411_``) and +0.216 ns
of hold (``scan_q_50``, the flag's output into the next scan flop) or more.

4. Results
==========

The sign-off command's run on the ECO layout passed 12 of its 13 checks.
``goals`` failed only because the run left out the bench, whose latency
figure a goal of the locked limits reads. The table compares the ECO
layout with the release 1.3 layout that was rebuilt beside it.

.. table:: Release 1.3 and the ECO layout, run r22

   ==========================================  ===================  ===================
   Figure                                      Release 1.3          ECO layout
   ==========================================  ===================  ===================
   setup and hold (sign-off)                   +0.404, +0.088 ns    +0.404, +0.088 ns
   setup and hold (own timing)                 +0.132, +0.082 ns    +0.132, +0.083 ns
   clock-path slew (own)                       0.295 ns             0.295 ns
   clk_core insertion and skew (own)           1.923, 0.316 ns      1.923, 0.316 ns
   SRAM clock window (own)                     0.141 ns             0.141 ns
   trunks, and pieces off the rule (own)       627, 0               627, 0
   utilization, floorplan and final (own)      52.0%, 60.6%         52.0%, 60.6%
   scan chains, flops                          16, 8,903            16, 8,903
   control outputs known after reset           20 of 20             20 of 20, and STATUS
                                                                    bit 2 reads 0
   spare check                                 9 items              10 items, 25 used
   cells added, removed, resized, moved        n/a                  0, 0, 0, 0
   nets rerouted (``frozen``)                  n/a                  56, planned 56
   digest of the base, XOR below Metal1        n/a                  match, 0 on 9 layers
   ==========================================  ===================  ===================

5. What the distances say
=========================

Of the 25 spares, 16 are repeaters. A one-bit change of the register map
spans about 1 mm, because the timing-driven placement spread the register
file's decode, counters and answer register over the core. No repeater hop
is longer than 184 um, within the 195 um of ``sg13g2_buf_2``, and most are
about 129 um, the pitch of the group rows. The logic gates tapped their
nets at 3 to 144 um, each within its reach. After routing the worst changed
path keeps +0.745 ns of setup, and the paths through the chains of three to
six repeaters keep 2.2 to 4.2 ns, so the reach's budget of 0.42 ns per spare
is several times too strict for paths inside the register file, though not
for the block's critical paths.

For the next base-layer spin this suggests two ``sg13g2_buf_2`` in every
group, so that a gate with two remote inputs finds a repeater for each, tie
cells that reach each input by a stub of its own rather than one Metal2
line over the group's pins, and the register file's decode placed as one
region. The count of logic gates was ample: the change used 8 of the 5,133
free logic gates, 16 of the 459 ``sg13g2_buf_2`` and 1 of the 571 spare
flops.
