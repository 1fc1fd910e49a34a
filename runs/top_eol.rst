End-of-line keep-out at the candidate pins
==========================================

Top-38 failed sign-off's routing check with 400 markers of one kind, all on the north row's candidate
pins::

   FAIL  routing      5 of 6 items passed
         fail rules/Lef58EolKeepOut/M5: 400 ... u_tile0 and net102 at 26.160 252.889 um ...

Cause
-----

The marker at 26.160, 252.889 um lies on the west edge of ``u_tile0/cand_data[106]``, 17 nm inside the
tile. The tile's abstract (``build/sorter_tile/views/sorter_tile.lef``) still held that pin's own wire
as an obstruction on the pin's track, ``M5 RECT 21.84 82.501 21.864 82.62``, overlapping the pin
``21.84 82.536 21.864 82.62``. The top's wire ends on the pin, and the obstruction's corner lies inside
its end-of-line keep-out.

``flow/sorter_tile/abstract_pins.py`` moves such wires into their pins, but it kept one pin per track.
Every candidate pin whose track also carries a south-edge pin (list, edge, parameter and scan pins lie
on the same 48 nm grid) was replaced in that table by the south pin, whose y range never overlaps the
north wire, so the wire stayed an obstruction. The south row is the same tile, but its markers did not
appear in top-38's report. The pin pitch was not the cause, and pins three tracks apart were not needed.

Fix
---

The script now keeps every pin of a track and moves a wire into the pin that it overlaps (commit
fe5d882). The views stage's key now includes the script, so a change to it rebuilds the views.

.. list-table::
   :header-rows: 1

   * - run
     - tile views
     - obstructions moved into pins
     - M5 end-of-line markers at the top
   * - top-38
     - one pin a track
     - 1,114
     - 400
   * - top-39
     - every pin of a track
     - 1,242
     - 0

Top-39 is the top flow on the tile of commit fe5d882, checked with ``signoff run
signoff/muon_sorter.toml --only routing`` (467 s). Its routing check passed every rule item, with no
marker at either row, and failed only on the pending row, which was then removed. The other checks were
not run on top-39.
