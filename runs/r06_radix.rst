Run r06: radix 32 against radix 16
==================================

The package parameter ``RADIX_BITS`` can't be overridden from the synthesis script, so ``make synth-radix RADIX=N``
synthesizes a copy of the RTL whose package has ``RADIX_BITS = N``. Each pair of runs used the same RTL and
settings.

===============================  =======  =========  ===========
Radix and RTL                    Cells    Registers  Area (um2)
===============================  =======  =========  ===========
32 bins, first integrated RTL    72,026   14,526     14,013.9
16 bins, first integrated RTL    59,825   12,909     12,426.9
32 bins, RTL of run r13          72,599   15,689     14,406.6
16 bins, RTL of run r13          62,315   13,881     12,928.2
32 bins, run r14 (high effort)   70,578   15,689     14,281.8
16 bins, run r14 (high effort)   59,810   13,881     12,776.9
===============================  =======  =========  ===========

The areas include the seven SRAMs (3,703 um2). Neither lands near the planned 48,000 cells; 16 bins is the nearer,
at the cost of eight sort passes (2.5 cycles a key against the specification's 2.0). The choice is the
architecture's, and the package now holds 16 bins.
