greenfinch-dpc hand-off
=======================

Written by ``scripts/handoff_manifest.py`` at commit ``995a00c6f338be6be14eb78d00d1ed61ac1ff656``, with a clean tree.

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
   * - corrector_speed
     - ``signoff/corrector_speed.toml``
     - ``build/flow/corrector_speed/final/corrector.gds``
     - ``build/signoff/corrector_speed/report.json`` (2026-12-23 05:16:42 UTC)
     - PASS
     - equal to the hand-off GDS
   * - greenfinch_dpc_speed
     - ``signoff/greenfinch_dpc_speed.toml``
     - ``build/flow/greenfinch_dpc_speed/final/greenfinch_dpc.gds``
     - ``build/signoff/greenfinch_dpc_speed/report.json`` (2026-12-23 05:39:35 UTC)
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
     - ``build/flow/corrector_speed/stamps/6_final``
     - 5b17f190d6d385a2 (input hash)
     - 2026-12-23 04:57:50 UTC
   * - corrector
     - ``build/flow/corrector_speed/stamps/views``
     - 34b9e9da8c41948f (input hash)
     - 2026-12-23 04:58:07 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_speed/stamps/6_final``
     - a9d6e5c3e93d5620 (input hash)
     - 2026-12-23 05:01:12 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_speed/stamps/views``
     - 0dc80215d7f23e15 (input hash)
     - 2026-12-23 05:02:11 UTC
   * - corrector
     - ``build/flow/corrector_speed/orfs/logs/asap7/corrector_speed/base/6_1_merge.log``
     - df5b65634685a181
     - 2026-12-23 04:57:50 UTC
   * - corrector
     - ``build/flow/corrector_speed/orfs/logs/asap7/corrector_speed/base/6_report.log``
     - cf01a58856b36ff7
     - 2026-12-23 04:57:45 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_speed/orfs/logs/asap7/greenfinch_dpc_speed/base/6_1_merge.log``
     - 4b52b817d2982074
     - 2026-12-23 05:01:12 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_speed/orfs/logs/asap7/greenfinch_dpc_speed/base/6_report.log``
     - 49aee63ef97ccaf8
     - 2026-12-23 05:00:58 UTC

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
     - 25,808,472
     - ``a50a024d0483b7732d6e42959a3e6822f598504d1b1a2367fcf6bb5d52b3a8dd``
     - ``build/flow/corrector_speed/final/corrector.gds``
     - the GDS that sign-off of corrector_speed judged (PASS); read by sign-off of greenfinch_dpc_speed; no layout inside fakeram_256x64 (abstract only)
   * - ``corrector.lef``
     - corrector
     - lef
     - 43,521
     - ``28ac0dc230f024021e3c0232fc5bbaa3532e25bd572089204c363ba4bedc782d``
     - ``build/flow/corrector_speed/views/corrector.lef``
     - read by sign-off of greenfinch_dpc_speed
   * - ``corrector_ss.lib``
     - corrector
     - liberty
     - 662,094
     - ``873fc18c77d054ea7ea03f47285815f2878adb8701fa7b1281dd34b7fba1c314``
     - ``build/flow/corrector_speed/views/corrector_ss.lib``
     - read by sign-off of greenfinch_dpc_speed; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_tt.lib``
     - corrector
     - liberty
     - 675,390
     - ``8c1332c18c6b6abc7225402a70cfb461d61feb1e7bd3ca47cf4272e500d60913``
     - ``build/flow/corrector_speed/views/corrector_tt.lib``
     - read by sign-off of greenfinch_dpc_speed; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_ff.lib``
     - corrector
     - liberty
     - 672,513
     - ``3f3e3fd393743a9cd12abd24b94c7baa331724a3e9cc2cfcb41583ae7298a5cc``
     - ``build/flow/corrector_speed/views/corrector_ff.lib``
     - read by sign-off of greenfinch_dpc_speed; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector.v``
     - corrector
     - netlist
     - 2,570,227
     - ``78121ec9e50df2bbce638824cc2b31231eb0b4605cfada4c1ae7cfcdc4781898``
     - ``build/flow/corrector_speed/final/corrector.v``
     - \
   * - ``corrector.spef``
     - corrector
     - spef
     - 19,268,034
     - ``eba61559b66b302d1b22ae78ae563b805f46ebe88115d1966831cd552132e1b9``
     - ``build/flow/corrector_speed/final/corrector.spef``
     - \
   * - ``corrector_speed.func.sdc``
     - corrector
     - sdc
     - 2,950
     - ``4eb4ca87e1338359f9de519f32701a9baf21d99e09bdd3c3b23c5846ab539fa6``
     - ``constraints/corrector_speed.func.sdc``
     - read by sign-off of corrector_speed
   * - ``corrector.shift.sdc``
     - corrector
     - sdc
     - 1,943
     - ``d490ad7a7801ea903285471658426578c9a01baf71c91727d099ceb82fb522e3``
     - ``constraints/corrector.shift.sdc``
     - read by sign-off of corrector_speed
   * - ``greenfinch_dpc.gds``
     - greenfinch_dpc
     - gds
     - 94,934,076
     - ``43294e5b51b66d50541f45766db45dfabf0fb802ac81300c665285c45d630e78``
     - ``build/flow/greenfinch_dpc_speed/final/greenfinch_dpc.gds``
     - the GDS that sign-off of greenfinch_dpc_speed judged (PASS); no layout inside fakeram_256x64, fakeregfile_128x64 (abstract only)
   * - ``greenfinch_dpc.lef``
     - greenfinch_dpc
     - lef
     - 73,278
     - ``b7f622877dd67ee7fdc8b9ce939cebf31d86985bb0e32c5bbb9707992b348603``
     - ``build/flow/greenfinch_dpc_speed/views/greenfinch_dpc.lef``
     - \
   * - ``greenfinch_dpc_ss.lib``
     - greenfinch_dpc
     - liberty
     - 1,163,005
     - ``ef8f81082cb13c01d2144aa893ce02ffb64c273cfd250fcef1653bc2144c56b1``
     - ``build/flow/greenfinch_dpc_speed/views/greenfinch_dpc_ss.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_tt.lib``
     - greenfinch_dpc
     - liberty
     - 1,200,057
     - ``6fbc140427f14003e9ec7fe870e0658c07b3a7abca73a4cd5ed2d2af8535d839``
     - ``build/flow/greenfinch_dpc_speed/views/greenfinch_dpc_tt.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_ff.lib``
     - greenfinch_dpc
     - liberty
     - 1,161,589
     - ``e91b9e5ced42d8b2a7a45cbf939f74e1e9cb58f2fae8598f6bc8eba8803f9c53``
     - ``build/flow/greenfinch_dpc_speed/views/greenfinch_dpc_ff.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc.v``
     - greenfinch_dpc
     - netlist
     - 5,365,357
     - ``f5c06756ca0fc9303248287a6eb8e30eb23d6af811973234dcfda950dbb9110c``
     - ``build/flow/greenfinch_dpc_speed/final/greenfinch_dpc.v``
     - \
   * - ``greenfinch_dpc.spef``
     - greenfinch_dpc
     - spef
     - 88,162,398
     - ``0e948d81978e00982272fb188ad99d7bd69d7b5e042b867dfceb7c5f72efec58``
     - ``build/flow/greenfinch_dpc_speed/final/greenfinch_dpc.spef``
     - \
   * - ``greenfinch_dpc_speed.func.sdc``
     - greenfinch_dpc
     - sdc
     - 4,608
     - ``4462d52daf20436743bef5b32a5bbddd0a917b083a0bd2fda029a9e038c41a5b``
     - ``constraints/greenfinch_dpc_speed.func.sdc``
     - read by sign-off of greenfinch_dpc_speed
   * - ``greenfinch_dpc.shift.sdc``
     - greenfinch_dpc
     - sdc
     - 3,154
     - ``121bdf660c84ed0accab6b21fad006b4ac950f09aad59a951be98547af3510e3``
     - ``constraints/greenfinch_dpc.shift.sdc``
     - read by sign-off of greenfinch_dpc_speed
   * - ``corrector_spares.csv``
     - corrector
     - spares
     - 11,482
     - ``ff947c497e0bc07c819dc3797df46698b297efa9929a9b326a8416e9739cca10``
     - ``build/flow/spares/corrector_spares.csv``
     - \
   * - ``greenfinch_dpc_spares.csv``
     - greenfinch_dpc
     - spares
     - 28,006
     - ``9ed9e6907046ffab43b7cf54572afef487bd5ab53c6f897d69abaccfd8fd6215``
     - ``build/flow/spares/greenfinch_dpc_spares.csv``
     - \
