greenfinch-dpc hand-off
=======================

Written by ``scripts/handoff_manifest.py`` at commit ``0c71417689712db2e2309f1dbc190a22d3f61980``, with 4 uncommitted changes in the tree (listed at the end).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - GDS it reads
     - last report
     - verdict
     - GDS hash in the report
   * - corrector
     - ``signoff/corrector.toml``
     - ``build/flow/corrector/final/corrector.gds``
     - ``build/signoff/corrector/report.json`` (2026-12-21 15:27:11 UTC)
     - PASS
     - equal to the hand-off GDS
   * - greenfinch_dpc
     - ``signoff/greenfinch_dpc.toml``
     - ``build/flow/greenfinch_dpc/final/greenfinch_dpc.gds``
     - ``build/signoff/greenfinch_dpc/report.json`` (2026-12-21 15:51:17 UTC)
     - PASS
     - equal to the hand-off GDS

Layout runs
-----------

The final stage's stamp holds the hash of its inputs, and the logs are those of the run that wrote the database, the DEF, the netlist, the SPEF and the GDS.

.. list-table::
   :header-rows: 1

   * - level
     - file
     - sha256
     - written
   * - corrector
     - ``build/flow/corrector/stamps/6_final``
     - 013810e9816ae6b8 (input hash)
     - 2026-12-21 15:15:28 UTC
   * - corrector
     - ``build/flow/corrector/stamps/views``
     - a476fcb41c2fc1e4 (input hash)
     - 2026-12-21 15:15:48 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc/stamps/6_final``
     - c9c75124b511d189 (input hash)
     - 2026-12-21 15:17:47 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc/stamps/views``
     - 534aba743b8d81a0 (input hash)
     - 2026-12-21 16:27:14 UTC
   * - corrector
     - ``build/flow/corrector/orfs/logs/asap7/corrector/base/6_1_merge.log``
     - 478b865983dd3dad
     - 2026-12-21 15:15:28 UTC
   * - corrector
     - ``build/flow/corrector/orfs/logs/asap7/corrector/base/6_report.log``
     - d6364ce839f41f59
     - 2026-12-21 15:15:23 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc/orfs/logs/asap7/greenfinch_dpc/base/6_1_merge.log``
     - 8efff6b7a5609dc5
     - 2026-12-21 15:17:47 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc/orfs/logs/asap7/greenfinch_dpc/base/6_report.log``
     - ec7bbe7724571ced
     - 2026-12-21 15:17:35 UTC

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - level
     - view
     - bytes
     - sha256
     - copied from
     - notes
   * - ``corrector.gds``
     - corrector
     - gds
     - 24,401,292
     - ``e488278ea5c0bc5ff0e69121c2d269a64530a1b1b4062b6567974f7fdc76a5bd``
     - ``build/flow/corrector/final/corrector.gds``
     - the GDS that sign-off of corrector judged (PASS); read by sign-off of greenfinch_dpc; no layout inside fakeram_256x64 (abstract only)
   * - ``corrector.lef``
     - corrector
     - lef
     - 43,671
     - ``d923c376ce3245337a4edab87766c0ddc9f4c4583db4c3036f3c80ab69f1ec18``
     - ``build/flow/corrector/views/corrector.lef``
     - read by sign-off of greenfinch_dpc
   * - ``corrector_ss.lib``
     - corrector
     - liberty
     - 635,160
     - ``280d19f45a519047ad149984f22b097e50035085a4092242f4408bac6e69ee42``
     - ``build/flow/corrector/views/corrector_ss.lib``
     - read by sign-off of greenfinch_dpc; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_tt.lib``
     - corrector
     - liberty
     - 648,410
     - ``906e4c33dd0f18832a92b76f961c3e025f678b5226f3f91f31483e862b104540``
     - ``build/flow/corrector/views/corrector_tt.lib``
     - read by sign-off of greenfinch_dpc; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_ff.lib``
     - corrector
     - liberty
     - 643,236
     - ``843bcb29d73dcfba057af0a5bf11c92442718579d2f44efcc1ef8c5e429da5c0``
     - ``build/flow/corrector/views/corrector_ff.lib``
     - read by sign-off of greenfinch_dpc; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector.v``
     - corrector
     - netlist
     - 2,523,878
     - ``5e1271a0395ce4d6b0c0a7e6c423ebf5574b3f6faa47cc8b1b9faffa28318582``
     - ``build/flow/corrector/final/corrector.v``
     - \
   * - ``corrector.spef``
     - corrector
     - spef
     - 19,284,692
     - ``94a486fda0b57add028c58230a1ba30206bfeabfcd5e3eb70fb32824475b046e``
     - ``build/flow/corrector/final/corrector.spef``
     - \
   * - ``corrector.func.sdc``
     - corrector
     - sdc
     - 2,928
     - ``41f01973bd38f9fa2787fe1a34aaa972e05081d9a109b6a0a97fdd8a8be790df``
     - ``constraints/corrector.func.sdc``
     - read by sign-off of corrector
   * - ``corrector.shift.sdc``
     - corrector
     - sdc
     - 1,943
     - ``d490ad7a7801ea903285471658426578c9a01baf71c91727d099ceb82fb522e3``
     - ``constraints/corrector.shift.sdc``
     - read by sign-off of corrector
   * - ``greenfinch_dpc.gds``
     - greenfinch_dpc
     - gds
     - 92,517,236
     - ``f73944831a8e807091364e79a307ec778318e7a538759dedb128befc10a45c84``
     - ``build/flow/greenfinch_dpc/final/greenfinch_dpc.gds``
     - the GDS that sign-off of greenfinch_dpc judged (PASS); no layout inside fakeram_256x64, fakeregfile_128x64 (abstract only)
   * - ``greenfinch_dpc.lef``
     - greenfinch_dpc
     - lef
     - 73,891
     - ``ac09cd5144e51b680d652efdc8f5637e7b6ffaf7ebd9cf8198f51d2a7b8dee7e``
     - ``build/flow/greenfinch_dpc/views/greenfinch_dpc.lef``
     - \
   * - ``greenfinch_dpc_ss.lib``
     - greenfinch_dpc
     - liberty
     - 1,133,204
     - ``5f3dc6a2151a8b673459cc0cc07cf4d7d9a7d38ef1baa2d1b561c5283c3631d5``
     - ``build/flow/greenfinch_dpc/views/greenfinch_dpc_ss.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_tt.lib``
     - greenfinch_dpc
     - liberty
     - 1,138,695
     - ``cd7053b62fcb02b799251e236a630a4ba0e44b9953a7bad1b30be62f1401cd6e``
     - ``build/flow/greenfinch_dpc/views/greenfinch_dpc_tt.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_ff.lib``
     - greenfinch_dpc
     - liberty
     - 1,111,164
     - ``0a861e99600fb02b8ca368c731e89838d4c8029f733b7a43e3adddbcbea882fe``
     - ``build/flow/greenfinch_dpc/views/greenfinch_dpc_ff.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc.v``
     - greenfinch_dpc
     - netlist
     - 4,820,255
     - ``84a76d0edda84b29afeac8d92d7ff2cb42badf6e4cb86e8a14892b68b8298f1b``
     - ``build/flow/greenfinch_dpc/final/greenfinch_dpc.v``
     - \
   * - ``greenfinch_dpc.spef``
     - greenfinch_dpc
     - spef
     - 68,957,720
     - ``7afdb737d5a18dd6308081434397ceb9d18c77e9c6ad1cb65f45a4e2d812ceb5``
     - ``build/flow/greenfinch_dpc/final/greenfinch_dpc.spef``
     - \
   * - ``greenfinch_dpc.func.sdc``
     - greenfinch_dpc
     - sdc
     - 4,586
     - ``027dc628d8d7ebe1ec40464b5687f71945625d35210a55b248b0d045f17ef8fd``
     - ``constraints/greenfinch_dpc.func.sdc``
     - read by sign-off of greenfinch_dpc
   * - ``greenfinch_dpc.shift.sdc``
     - greenfinch_dpc
     - sdc
     - 3,154
     - ``121bdf660c84ed0accab6b21fad006b4ac950f09aad59a951be98547af3510e3``
     - ``constraints/greenfinch_dpc.shift.sdc``
     - read by sign-off of greenfinch_dpc

Uncommitted changes
-------------------

::

     M doc/budgets.rst
     M doc/bus_plan.rst
     M doc/integration.rst
     M runs/flat_timing.rst
