Detailed route stopped at the SRAM pins
=======================================

Runs back_01, back_02, back_07 and back_08 (``runs.csv``), on the placed
checkpoints of the main flow and on scratch copies of the floorplan.

What failed
-----------

The clock tree and global routing ran on every placed checkpoint, but the
detailed route stopped before its first iteration because the router found
no access point for 1,782 SRAM pins (1,515 on the checkpoint with the
current RTL). It counted the failures by orientation, and only some of the
macros failed, which pointed at their positions rather than at their pins.

Cause
-----

Every SRAM signal pin is an M4 bar whose centre lies 0.012 um above a
multiple of the 48 nm M4 pitch, counted from the macro's origin. The M4
tracks start at 0.012 um. A macro therefore puts its pins on tracks only when
its y origin is a multiple of 0.048 um. The floorplan places the macros with
``place_macro -exact`` on the 0.27 um row grid, so about half of them land
half a pitch off. For example, bank 0 at y = 1.08 um gives 22.5 pitches,
and bank 1 at 43.2 um gives exactly 900.

A second fault showed once the pins were on tracks. With the current core
width the two inner bank columns stand 0.020 um apart (76.930 um to
76.950 um), which breaks the M4 spacing between the macros' own shapes. The
router left four violations there, one for each pair of facing banks.

::

  violation type: Metal Spacing
    srcs: inst:u_fft_core.g_half\[0\].g_bank\[4\].u_bank.u_ram inst:u_fft_core.g_half\[1\].g_bank\[0\].u_bank.u_ram
    bbox = (76.9300, 2.1600) - (76.9500, 44.1600) on Layer M4

Fix
---

Both faults belong to the floorplan. To measure the clock tree and routing
meanwhile, we ran the layout stages on a scratch copy of the floorplan
script (not committed) that rounds each macro's y origin up to a multiple of
0.048 um and moves the column west of the centre line one site further west.
The floorplan has since taken the same two rules (SRAM origins on a 2.16 um
step, which is whole M4 pitches and whole rows, and the inner columns one
site apart), and the main flow now routes clean (back_04_first_clean_route).

==========================================  =========  =========  ==============
run                                         back_07    back_08    back_09
==========================================  =========  =========  ==============
floorplan                                   committed  y rounded  y rounded,
                                                                  columns apart
SRAM pins without access                    1,515      0          0
router violations                           stopped    4          0
setup WNS at SS after routing (ps)          --         13.5       -2.2
==========================================  =========  =========  ==============

The scratch databases were not given to the sign-off command, whose
configuration reads the main flow's ``final.def``.
