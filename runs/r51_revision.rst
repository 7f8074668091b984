r51: the metal-only revision on run r49's layout
================================================

Run r51 builds release 1.4.1 on the base layers of run r49 with ``make eco-layout eco-views`` and checks it with
``make -k eco-checks`` and ``eco-checks-faults`` at both grades and sign-off's frozen, routing, equivalence, rtl and
structure checks. It was built twice, in a scratch export of commit 051fe4a and in the development tree, with the
same patch and wiring.

Synthesis of the patched sources and the register-by-register comparison with the base (15,016 points) left three
points that differ: u_histogram.zeroing and the read data bits 0 and 1 of the APB registers. The two read bits
are the revision ties, which swap nets. After the swap only zeroing differs, and its new next state is the old one
ORed with a term of three base nets (pass start, not a tree pass, not in reset).

::

    u_histogram.zeroing at (145.42, 47.79): D from _058676_ to eco_net1 over 2 gates, 50.7 um of added wire
    | spare_g45_aoi21_0 | AOI21x1_ASAP7_75t_R | A1=net3327, A2=net3312, B=_058676_ | eco_net0 | (145.42, 52.11) |
    | spare_g45_inv_0   | INVx1_ASAP7_75t_R   | A=eco_net0                          | eco_net1 | (146.29, 52.11) |

The patched base netlist is equal to the revision's synthesis by the equivalence check (exit 0), and the fault case
with one AOI21 input on another net is not (exit 1). Ten nets were rerouted. net3312 and net3327 only gained a pin
and kept their wiring with a branch, and the two tie nets of bits 0 and 1 moved to the other tie of their pair.

::

    changed layers: M1 V1 M2 V2 M3
    frozen layers unchanged: V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
    _058676_ spare_g45_aoi21_0/B func_ss setup 32.5 hold 168.4
    _058676_ spare_g45_aoi21_0/B func_ff setup 384.4 hold 78.9

The worst scene is func_ss setup +22.6 ps and func_ff hold +8.2 ps at 833 ps, the base's, so the patch met timing
at its first mapping and no repair was derived. Sign-off passed frozen (18 of 18 items), routing (6 of 6), equiv
(6 of 6), rtl and structure on the revision. The own checks passed at both grades (sort window 11.298 and
12.298 mW, quarter load 38.75% and 38.69%, chains equal to the base's flop by flop, scan shift clean), and every
fault case failed on its bad input.

An earlier base (the first spares build) was used to test the timing repair: with the far spare_g20_aoi21_0 forced,
the patch missed setup by 44.0 ps at SS, and the repair stage moved the gate to the spare beside the flop and met
timing at +30.1 ps. The repair's spare-buffer move has not been taken in any layout, and the repair runs once.
