..
   ============================================================================
   r17_drc_windows.rst    DRC of further windows of the release 2.0 layout
   ============================================================================

==============================================
r17 DRC of further windows (806baf0)
==============================================

The sign-off's DRC cuts the die into 176 windows, 16 columns by 11 rows of
9.690 x 9.401 um on release 2.0's die, and runs the kit's deck on 36 of them,
drawn by a seed. A window's index is row x 16 + column from the southwest
corner. The layout of release 2.0 is new, so every window is new. Beyond
seed 0 of the sign-off, ``signoff run signoff/pwc20.toml --only drc --seed N
-j 3 --out OUT`` was run for N = 1, 2, 3 and on, each with an output folder
of its own, on the layout of the development build r17, whose final
database and DEF are byte for byte those of the release run r18 (the GDS
differs only in its time stamps). The campaign was to stop once ten seeds
in a row added no window, or after 40 seeds. ``scripts/drc_windows.py
drawn`` named each cut window by the grid cell on which most of its metal
and via layers centre. The seeds, the windows that each drew and the deck's
result are listed in ``r17_drc_windows.txt``.

1 Result
========

No run of ten seeds in a row added no window (the longest was four, seeds
37 to 40), so the campaign stopped after seed 40. Every run passed, with no
marker outside the rules that stock blocks break too, which the sign-off
does not judge (11,050 to 13,558 such markers a run).

=========================  ======================================================
Figure                     Value
=========================  ======================================================
Seeds run with DRC         0 (in r18) and 1 to 40 (on r17)
Windows checked            156 of 176
Markers judged             0 in every run
Windows never drawn        20: 32, 48, 51, 64, 65, 67, 79, 80, 82, 83, 95, 96, 97,
                           98, 99, 102, 111, 112, 159, 174
=========================  ======================================================

The windows never drawn lie as follows. None of them was checked.

==========================================  ====================================
Place                                       Windows
==========================================  ====================================
over ``u_intake_ram0`` (columns 0 and 1,    48, 64, 65, 80, 96, 97, 112
rows 3 to 7)
over ``u_intake_ram1`` (columns 2 and 3,    51, 67, 82, 83, 98, 99
rows 3 to 6)
over ``u_wfifo_ram`` (column 15, rows 4     79, 95, 111
to 6)
over ``u_work_ram0`` (column 6, row 6)      102
west edge below the intake SRAMs (column    32
0, row 2)
east edge above the FIFO SRAM (column 15,   159
row 9)
north edge (column 14, row 10)              174
==========================================  ====================================

Seventeen of the twenty lie over an SRAM, whose layout is an empty cell in
the GDS, and the other three at the die's edge, as on release 1.x's die
(``r12_drc_windows.rst``). Seeds 1 to 60 had first been cut on the layout of
r16, which has the same die, to map their windows (``r16_development.rst``):
between r16 and r17 eleven seeds named one or two windows differently, so
the draw, or the naming by content, depends on the layout as well as on the
seed and the die.

2 Notes
=======

The consoles of seeds 9 and 10 were lost in their first runs, because the
script that ran the campaign was edited while they ran, and the shell then
ran a broken line after each sign-off run, which overwrote its console. Both
runs' reports passed; both seeds were run again in full and passed, and the
figures above are those of the second runs.
