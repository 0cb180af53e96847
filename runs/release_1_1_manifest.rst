greenfinch-dpc hand-off
=======================

Written by ``scripts/handoff_manifest.py`` at commit ``61f0f4bd28f455a293f0e5bca7072f7ffc7b0ffd``, with a clean tree.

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
     - ``build/signoff/corrector/report.json`` (2026-12-21 20:36:18 UTC)
     - PASS
     - equal to the hand-off GDS
   * - greenfinch_dpc_eco
     - ``signoff/greenfinch_dpc_eco.toml``
     - ``build/flow/greenfinch_dpc_eco/final/greenfinch_dpc.gds``
     - ``build/signoff/greenfinch_dpc_eco/report.json`` (2026-12-21 21:00:58 UTC)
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
     - 0521f9081a3bc7bb (input hash)
     - 2026-12-21 20:18:44 UTC
   * - corrector
     - ``build/flow/corrector/stamps/views``
     - c00bb20779e616e0 (input hash)
     - 2026-12-21 20:19:08 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_eco/stamps/6_final``
     - b4ec167042dc60a0 (input hash)
     - 2026-12-21 20:25:00 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_eco/stamps/views``
     - 2d6e7bbb7fa50e09 (input hash)
     - 2026-12-21 21:11:23 UTC
   * - corrector
     - ``build/flow/corrector/orfs/logs/asap7/corrector/base/6_1_merge.log``
     - 4e33148a9ee4bb75
     - 2026-12-21 20:18:44 UTC
   * - corrector
     - ``build/flow/corrector/orfs/logs/asap7/corrector/base/6_report.log``
     - 3edbffa13927b36f
     - 2026-12-21 20:18:38 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_eco/orfs/results/asap7/greenfinch_dpc/base/eco.log``
     - f835a030c9bb6917
     - 2026-12-21 20:24:38 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_eco/orfs/logs/asap7/greenfinch_dpc/base/6_1_merge.log``
     - aaaacc9d5fb2a88c
     - 2026-12-21 20:24:59 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_eco/orfs/logs/asap7/greenfinch_dpc/base/6_report.log``
     - 7c9378ae7f832179
     - 2026-12-21 20:24:44 UTC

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
     - ``f04ab35c7b94e961b43618288675ed8e6aa9c45befb04c80fa5ce39009624fc7``
     - ``build/flow/corrector/final/corrector.gds``
     - the GDS that sign-off of corrector judged (PASS); read by sign-off of greenfinch_dpc_eco; no layout inside fakeram_256x64 (abstract only)
   * - ``corrector.lef``
     - corrector
     - lef
     - 43,671
     - ``d923c376ce3245337a4edab87766c0ddc9f4c4583db4c3036f3c80ab69f1ec18``
     - ``build/flow/corrector/views/corrector.lef``
     - read by sign-off of greenfinch_dpc_eco
   * - ``corrector_ss.lib``
     - corrector
     - liberty
     - 635,160
     - ``280d19f45a519047ad149984f22b097e50035085a4092242f4408bac6e69ee42``
     - ``build/flow/corrector/views/corrector_ss.lib``
     - read by sign-off of greenfinch_dpc_eco; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_tt.lib``
     - corrector
     - liberty
     - 648,410
     - ``906e4c33dd0f18832a92b76f961c3e025f678b5226f3f91f31483e862b104540``
     - ``build/flow/corrector/views/corrector_tt.lib``
     - read by sign-off of greenfinch_dpc_eco; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_ff.lib``
     - corrector
     - liberty
     - 643,236
     - ``843bcb29d73dcfba057af0a5bf11c92442718579d2f44efcc1ef8c5e429da5c0``
     - ``build/flow/corrector/views/corrector_ff.lib``
     - read by sign-off of greenfinch_dpc_eco; estimate: rests on the typical-only view of fakeram_256x64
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
     - 92,577,190
     - ``7c24f5ddba7c9c5700ffeaea6d9f6b3620183a93e7ed9161ab0279a8053c1b74``
     - ``build/flow/greenfinch_dpc_eco/final/greenfinch_dpc.gds``
     - the GDS that sign-off of greenfinch_dpc_eco judged (PASS); no layout inside fakeram_256x64, fakeregfile_128x64 (abstract only)
   * - ``greenfinch_dpc.lef``
     - greenfinch_dpc
     - lef
     - 73,891
     - ``ac09cd5144e51b680d652efdc8f5637e7b6ffaf7ebd9cf8198f51d2a7b8dee7e``
     - ``build/flow/greenfinch_dpc_eco/views/greenfinch_dpc.lef``
     - \
   * - ``greenfinch_dpc_ss.lib``
     - greenfinch_dpc
     - liberty
     - 1,135,924
     - ``ff8b386315cc9b2495d4c735e6a717dd5a7e24e9db50fafb99103733e72bb32a``
     - ``build/flow/greenfinch_dpc_eco/views/greenfinch_dpc_ss.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_tt.lib``
     - greenfinch_dpc
     - liberty
     - 1,141,480
     - ``f0011e581577bc2b0bd7ffd690751521e327a2072dc1f12e09c212260fafa4b3``
     - ``build/flow/greenfinch_dpc_eco/views/greenfinch_dpc_tt.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_ff.lib``
     - greenfinch_dpc
     - liberty
     - 1,113,464
     - ``0e259c6f0950b2a24cac56aac5e05655cff0d94fce765017314b8c8edb028c35``
     - ``build/flow/greenfinch_dpc_eco/views/greenfinch_dpc_ff.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc.v``
     - greenfinch_dpc
     - netlist
     - 4,830,684
     - ``271264a9fb7e72262d474caceb314ca2f9ca3fe30054ccf123c1fb1ee9fe0d3d``
     - ``build/flow/greenfinch_dpc_eco/final/greenfinch_dpc.v``
     - \
   * - ``greenfinch_dpc.spef``
     - greenfinch_dpc
     - spef
     - 69,005,354
     - ``989e59d7d6d1867ff94d4d4e0629bd1f3ed6fdfa13e43f50195c881bb65e402d``
     - ``build/flow/greenfinch_dpc_eco/final/greenfinch_dpc.spef``
     - \
   * - ``greenfinch_dpc.func.sdc``
     - greenfinch_dpc
     - sdc
     - 4,586
     - ``027dc628d8d7ebe1ec40464b5687f71945625d35210a55b248b0d045f17ef8fd``
     - ``constraints/greenfinch_dpc.func.sdc``
     - read by sign-off of greenfinch_dpc_eco
   * - ``greenfinch_dpc.shift.sdc``
     - greenfinch_dpc
     - sdc
     - 3,154
     - ``121bdf660c84ed0accab6b21fad006b4ac950f09aad59a951be98547af3510e3``
     - ``constraints/greenfinch_dpc.shift.sdc``
     - read by sign-off of greenfinch_dpc_eco
