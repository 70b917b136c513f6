..
   ============================================================================
   r12_drc_windows.rst    DRC of further windows of the release 1.1 layout
   ============================================================================

==========================================
r12 DRC of further windows (a7e536d)
==========================================

The sign-off's DRC cuts the die into 176 windows, 16 columns by 11 rows of
9.818 x 9.524 um, and runs the kit's deck on 36 of them, drawn by a seed. The
release run r12 drew seed 0. To check the rest of the layout,
``signoff run signoff/pwc.toml --only drc --seed N -j 7 --out OUT`` was run
for further seeds on the layout of r12 (its final database, byte for byte
equal to that of r11, and its GDS, which differs from r11's only in time
stamps), each seed with an output folder of its own. The seeds, the windows
that each drew and the deck's result are listed in ``r12_drc_windows.txt``.
A window's index is row x 16 + column, counted from the southwest corner.

The sign-off names no window in its report, so each window was identified
from its cut GDS as the grid cell that its shapes touch. A seed draws the same
windows every time on one database, and each DRC run cut the windows that
its seed's first cut had given. The draw depends on the database and is not
uniform: windows over the SRAMs and at the die edge come up far less often
than those in the middle. Seeds 0 to 122 were first mapped by their cut
windows alone, and the DRC runs then took them in the order of the windows
that each adds.

1 Result
========

Every run passed. The deck found no marker outside the rules that stock
blocks break too, which the sign-off does not judge (11,601 to 13,433 such
markers a run, in 15 to 17 rules).

=========================  ======================================================
Figure                     Value
=========================  ======================================================
Seeds run with DRC         0 (in r12) and 19, 20, 9, 77, 42, 2, 22, 24, 27, 43,
                           55, 49, 82, 1, 7, 12, 39, 52, 60, 74, 103, 111
Windows checked            164 of 176
Markers judged             0 in every run
Windows never drawn        12: 32, 47, 79, 80, 82, 83, 96, 98, 111, 112, 115, 159
Seeds mapped               0 to 122, none of which draws the 12 windows above
=========================  ======================================================

Nine of the twelve windows that were never drawn lie over the intake SRAMs
(columns 0 to 3 of rows 5 to 7) and the FIFO SRAM (column 15 of rows 4 and
6), whose layout is an empty cell in the GDS. Windows 32 (column 0, row 2),
47 (column 15, row 2) and 159 (column 15, row 9) lie at the west and east
edges of the die. No seed up to 122 draws any of the twelve, so they were
not checked.
