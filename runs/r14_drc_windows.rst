..
   ============================================================================
   r14_drc_windows.rst    DRC of the windows that hold the release 1.2 ECO
   ============================================================================

==============================================
r14 DRC of the ECO's windows (77e2895)
==============================================

The sign-off's DRC cuts the die into 176 windows, 16 columns by 11 rows of
9.818 x 9.524 um, and runs the kit's deck on 36 of them, drawn by a seed;
a window's index is row x 16 + column from the southwest corner. Release
1.2 asks that every window holding a change of the ECO be drawn at least
once.

The windows that hold a change come from ``scripts/drc_windows.py changes``
on release 1.1's final DEF and the ECO's: every cell whose master or place
differs (5 resized, 2 moved) and every path element of a net's routing that
is in one DEF and not the other, old and new wires both, including elements
that differ only in TAPER (default width on a net with a wider rule). That
gives 105 nets (the sign-off's ``nets_rerouted`` counts 97) and 48 windows::

   8 19 20 21 22 23 24 35 36 37 38 39 40 51 52 53 54 55 56 68 69 70 71 72
   85 86 87 88 101 102 104 105 110 111 114 119 126 128 131 133 134 135 142
   146 147 149 151 167

Seeds were then chosen from the draws of release 1.1's 23 DRC runs
(``r12_drc_windows.txt``), greedily, for the most uncovered of these
windows each: 55, 60, 19, 20, 9, 77, 74, 2, 24, 43, 49 and 1, besides seed
0 of the release run. ``signoff run signoff/pwc_eco12.toml --only drc --seed
N -j 3 --out OUT`` ran each on the ECO's layout of the development build
r13, whose final database and DEF are byte for byte those of the release
run r14 (the GDS differs only in its time stamps), each with an output
folder of its own. ``scripts/drc_windows.py drawn`` named each cut window
by the grid cell on which most of its metal and via layers centre; on the
22 runs of release 1.1 it gives the same windows as ``r12_drc_windows.txt``.
Every seed drew the same windows on the ECO's layout as on release 1.1's,
so the draw depends on the seed and the die, not on these changes. The
lists are in ``r14_drc_windows.txt``.

1 Result
========

Every run passed, with no marker outside the rules that stock blocks break
too (11,623 to 13,359 such markers a run, which the sign-off does not
judge).

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Seeds run with DRC              0 (in r14) and 55, 60, 19, 20, 9, 77, 74, 2, 24,
                                43, 49, 1
Windows with an ECO change      48
Of those drawn                  47
Not drawn                       111 (column 15, row 6)
Markers judged                  0 in every run
==============================  ==================================================

Window 111 lies at the east edge over the FIFO SRAM, and no seed from 0 to
122 draws it (``r12_drc_windows.rst``). Its only ECO change is the east end
of one M4 segment of ``net6982``, from x = 147.105 or 147.249 um to
147.648 um at y = 58.428 um, which starts in window 110 and reaches
0.38 um past the column's edge; window 110 was drawn (seeds 55, 20 and
77), and its cut keeps crossing shapes whole, but window 111 itself stays
unchecked. Seeds 123 to 170 were mapped by their cut alone (a run of
``--only drc --seed N`` stopped once its 36 windows were cut, folders read
with ``drc_windows.py drawn --cut-only``) to look for one that draws window
111: none does. They draw three windows that no seed up to 122 drew, 112
(seed 124), 98 (seed 149) and 82 (seeds 162 and 170), none of which holds
an ECO change, and the DRC was not run on them. The eleven other windows
that no seed up to 122 drew (32, 47, 79, 80, 82, 83, 96, 98, 112, 115, 159)
hold no ECO change and stay as ``r12_drc_windows.rst`` lists them.
