Releases and their GDS files
============================

The sha256 of each release's GDS files, from the run that closed it. A rebuild of a release from a clean
checkout of its commit is compared with these. A clone need not carry the tags, so each release's commit is
named beside its tag. Release 2.0's tag is on b56c098. Its closing run was made on 8194de9, and the
commits between changed documents, records and the wording of the pending row's reason, no source.

.. list-table::
   :header-rows: 1

   * - release
     - tag (commit)
     - level
     - GDS sha256
     - closing run
   * - 1.0
     - v1.0 (0107f49)
     - sorter_tile
     - c7b35d21b53ca9973d307c99d128179e01a9ef46be6e1a441c4d08caac20fad3
     - tile-11, clean checkout of 0107f49
   * - 1.0
     - v1.0 (0107f49)
     - muon_sorter
     - a69ddbe8228826f50214293f577c4293e6f707dd0acb0e86090151215cf0d49d
     - top-43, clean checkout of 0107f49
   * - 1.1
     - v1.1 (df6e909)
     - sorter_tile
     - c7b35d21b53ca9973d307c99d128179e01a9ef46be6e1a441c4d08caac20fad3
     - tile-12, clean checkout of df6e909 (the same file as 1.0)
   * - 1.1
     - v1.1 (df6e909)
     - muon_sorter
     - a69ddbe8228826f50214293f577c4293e6f707dd0acb0e86090151215cf0d49d
     - top-44, clean checkout of df6e909 (the same file as 1.0)
   * - 1.2
     - v1.2 (06a694a)
     - sorter_tile
     - c7b35d21b53ca9973d307c99d128179e01a9ef46be6e1a441c4d08caac20fad3
     - release 1.1's tile, unchanged
   * - 1.2
     - v1.2 (06a694a)
     - muon_sorter (ECO)
     - 77245b40b860dde67213e9f21cf1b68130b5a1e72be96089113b4d496a6dfaf3
     - eco-7 at d15723d, and a clean checkout of v1.2 on a copy of release 1.1's build
   * - 2.0
     - v2.0 (b56c098)
     - sorter_tile
     - 84f4df71194c9d86d51f27647ab0fbe437153a72c10db6014166df81dc1b26c1
     - tile-18, clean checkout of 8194de9 (release_2_0.rst)
   * - 2.0
     - v2.0 (b56c098)
     - muon_sorter
     - a2eb54612aa3dba85ffedaa48953b372ac0152587694d58a488d1a4834b6c0bd
     - top-49, clean checkout of 8194de9 (release_2_0.rst)

   * - 2.1
     - v2.1 (c3be67a)
     - sorter_tile
     - 8dcbe707c9aec1e7fc4571fcc9fbcc15c2d9629c4f8bd37bdc90be9ed7b32ca4
     - tile-29, clean checkout of 564c30f (release_2_1.rst); the same file as tile-28 of a723e00
   * - 2.1
     - v2.1 (c3be67a)
     - muon_sorter
     - 16c83554a9342a911c7f142b96b274bb0c99349bfa24d30cbd4d5b7484eeb3d8
     - top-65, clean checkout of 564c30f (release_2_1.rst)

At 1.2 the top's ECO starts from release 1.1's final top database, so ``make signoff`` and then ``make
signoff.eco`` at the tag rebuild both releases. A clean checkout of ``v1.2`` with an empty
build folder rebuilt all three of release 1.2's files byte for byte before release 2.0's baseline power runs
(``power_baseline.rst``).

Release 2.1's tag is on c3be67a. Its closing run was made on 564c30f, and the commits between changed
documents, records and the wording of the pending row's reason, no source. Two earlier closing runs gave
top files that the release does not keep: the fourth at a723e00 (its top failed the spare reach check,
whose fix changed the top's layout, and the register port mend came after it) and the first at 45647d9
(the top's RTL, the tile's abstract and the tile's grid changed after it):

::

    445d45a412ebb285cc556f859b6184a656f82c4f43d520dc671c929cc49080f3  muon_sorter.gds (top-59)
    999a9eda4446aa06bca87b116a1c69a92818b2c5cad90dcd14fabbe30b2c367d  sorter_tile.gds (tile-22)
    c0a3cfa1fd9115ee2d97531661302c59e807401d4082e2b13f7c1b0050a7f926  muon_sorter.gds (top-53)

Rebuilding a release
--------------------

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - rebuild
   * - 1.0
     - 0107f49
     - ``git checkout 0107f49``, empty ``build/``, ``make signoff``
   * - 1.1
     - df6e909
     - ``git checkout df6e909``, empty ``build/``, ``make signoff``
   * - 1.2
     - 06a694a
     - ``git checkout 06a694a``, empty ``build/``, ``make signoff`` (release 1.1's layout), then
       ``make signoff.eco`` (the ECO on that top)
   * - 2.0
     - b56c098
     - ``git checkout b56c098`` (or 8194de9), empty ``build/``, ``make signoff``
   * - 2.1
     - c3be67a
     - ``git checkout c3be67a`` (or 564c30f), empty ``build/``, ``make signoff``
