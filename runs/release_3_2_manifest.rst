greenfinch-dpc hand-off
=======================

Written by ``scripts/handoff_manifest.py`` at commit ``efa94ce67013dc7ad8855c2b8804165d79f0f984``, with a clean tree.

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
   * - corrector_lp
     - ``signoff/corrector_lp.toml``
     - ``build/flow/corrector_lp/final/corrector.gds``
     - ``build/signoff/corrector_lp/report.json`` (2026-12-24 08:35:31 UTC)
     - PASS
     - equal to the hand-off GDS
   * - greenfinch_dpc_r32
     - ``signoff/greenfinch_dpc_r32.toml``
     - ``build/flow/greenfinch_dpc_r32/final/greenfinch_dpc.gds``
     - ``build/signoff/greenfinch_dpc_r32/report.json`` (2026-12-24 09:03:50 UTC)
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
     - ``build/flow/corrector_lp/stamps/6_final``
     - cc434b32811d7d53 (input hash)
     - 2026-12-24 08:23:46 UTC
   * - corrector
     - ``build/flow/corrector_lp/stamps/views``
     - cd0cca410d1f3a6b (input hash)
     - 2026-12-24 08:24:02 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r32/stamps/6_final``
     - 0a450f58eaa6d980 (input hash)
     - 2026-12-24 08:25:45 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r32/stamps/views``
     - b7c8b49fe850c94a (input hash)
     - 2026-12-24 08:26:28 UTC
   * - corrector
     - ``build/flow/corrector_lp/orfs/logs/asap7/corrector_lp/base/6_1_merge.log``
     - 66298dcf8289bf6b
     - 2026-12-24 08:23:46 UTC
   * - corrector
     - ``build/flow/corrector_lp/orfs/logs/asap7/corrector_lp/base/6_report.log``
     - 007a53db3e9caec8
     - 2026-12-24 08:23:41 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r32/orfs/logs/asap7/greenfinch_dpc_r32/base/6_1_merge.log``
     - 067b3161fd357e7d
     - 2026-12-24 08:25:45 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r32/orfs/logs/asap7/greenfinch_dpc_r32/base/6_report.log``
     - 6456e30e9d23002e
     - 2026-12-24 08:25:35 UTC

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
     - 25,734,106
     - ``431a936f7cfad09ad8d78b0d1ced7c8d3567a6c53734d65dec390f727e0ce940``
     - ``build/flow/corrector_lp/final/corrector.gds``
     - the GDS that sign-off of corrector_lp judged (PASS); read by sign-off of greenfinch_dpc_r32; no layout inside fakeram_256x64 (abstract only)
   * - ``corrector.lef``
     - corrector
     - lef
     - 43,521
     - ``28ac0dc230f024021e3c0232fc5bbaa3532e25bd572089204c363ba4bedc782d``
     - ``build/flow/corrector_lp/views/corrector.lef``
     - read by sign-off of greenfinch_dpc_r32
   * - ``corrector_ss.lib``
     - corrector
     - liberty
     - 652,194
     - ``94d4eb7209b483d6f0f1c7d6dea37645a600c549ef82a6172a53dd40d76f2041``
     - ``build/flow/corrector_lp/views/corrector_ss.lib``
     - read by sign-off of greenfinch_dpc_r32; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_tt.lib``
     - corrector
     - liberty
     - 657,158
     - ``42617f4ea631986d1c1c7111c09622244ed40cd5a43119033145e72711098f48``
     - ``build/flow/corrector_lp/views/corrector_tt.lib``
     - read by sign-off of greenfinch_dpc_r32; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_ff.lib``
     - corrector
     - liberty
     - 657,954
     - ``5164bed44f09c83cd6794199c7e66118e9a4cbe7cd6d96b725ca3e7f89de7d63``
     - ``build/flow/corrector_lp/views/corrector_ff.lib``
     - read by sign-off of greenfinch_dpc_r32; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector.v``
     - corrector
     - netlist
     - 2,563,494
     - ``d1d47c09a7b9cdd0261663a1c1811d2f2f289f532deaefafb39cb49b6390f65b``
     - ``build/flow/corrector_lp/final/corrector.v``
     - \
   * - ``corrector.spef``
     - corrector
     - spef
     - 19,320,633
     - ``8cd4b3c548ec9b092fe7e3bc6c1472409ee6033215df02244bd273597308380d``
     - ``build/flow/corrector_lp/final/corrector.spef``
     - \
   * - ``corrector_speed.func.sdc``
     - corrector
     - sdc
     - 2,950
     - ``4eb4ca87e1338359f9de519f32701a9baf21d99e09bdd3c3b23c5846ab539fa6``
     - ``constraints/corrector_speed.func.sdc``
     - read by sign-off of corrector_lp
   * - ``corrector.shift.sdc``
     - corrector
     - sdc
     - 1,943
     - ``d490ad7a7801ea903285471658426578c9a01baf71c91727d099ceb82fb522e3``
     - ``constraints/corrector.shift.sdc``
     - read by sign-off of corrector_lp
   * - ``greenfinch_dpc.gds``
     - greenfinch_dpc
     - gds
     - 94,422,022
     - ``cba4f9c56a76b455e309d9fb5c5b1deb48a479207a745662615aaf8a32a90957``
     - ``build/flow/greenfinch_dpc_r32/final/greenfinch_dpc.gds``
     - the GDS that sign-off of greenfinch_dpc_r32 judged (PASS); no layout inside fakeram_256x64, fakeregfile_128x64 (abstract only)
   * - ``greenfinch_dpc.lef``
     - greenfinch_dpc
     - lef
     - 73,278
     - ``b7f622877dd67ee7fdc8b9ce939cebf31d86985bb0e32c5bbb9707992b348603``
     - ``build/flow/greenfinch_dpc_r32/views/greenfinch_dpc.lef``
     - \
   * - ``greenfinch_dpc_ss.lib``
     - greenfinch_dpc
     - liberty
     - 1,183,376
     - ``4bb57d743c04f3a37a341be68a12c63ebcda7075ee3314a53ef43f78133d1057``
     - ``build/flow/greenfinch_dpc_r32/views/greenfinch_dpc_ss.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_tt.lib``
     - greenfinch_dpc
     - liberty
     - 1,155,872
     - ``46efe827da9af09adf0fb1a9b6e7c029c15cc5001332f34c14efb51e2b676f50``
     - ``build/flow/greenfinch_dpc_r32/views/greenfinch_dpc_tt.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_ff.lib``
     - greenfinch_dpc
     - liberty
     - 1,120,277
     - ``3582c958fc8b12404e334304ab7f2e132f55b7d954fb6835639ad47007868f75``
     - ``build/flow/greenfinch_dpc_r32/views/greenfinch_dpc_ff.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc.v``
     - greenfinch_dpc
     - netlist
     - 5,276,768
     - ``a10e1e3248db8533d08a6786b6f416b43e0438c8a3f1c47775fb32e66a084e72``
     - ``build/flow/greenfinch_dpc_r32/final/greenfinch_dpc.v``
     - \
   * - ``greenfinch_dpc.spef``
     - greenfinch_dpc
     - spef
     - 87,940,338
     - ``a8554f18f1b7b55613664a74cf28e698ae631d3d7548c7058d7270f63788cab8``
     - ``build/flow/greenfinch_dpc_r32/final/greenfinch_dpc.spef``
     - \
   * - ``greenfinch_dpc_speed.func.sdc``
     - greenfinch_dpc
     - sdc
     - 4,608
     - ``4462d52daf20436743bef5b32a5bbddd0a917b083a0bd2fda029a9e038c41a5b``
     - ``constraints/greenfinch_dpc_speed.func.sdc``
     - read by sign-off of greenfinch_dpc_r32
   * - ``greenfinch_dpc.shift.sdc``
     - greenfinch_dpc
     - sdc
     - 3,154
     - ``121bdf660c84ed0accab6b21fad006b4ac950f09aad59a951be98547af3510e3``
     - ``constraints/greenfinch_dpc.shift.sdc``
     - read by sign-off of greenfinch_dpc_r32
   * - ``corrector_spares.csv``
     - corrector
     - spares
     - 11,492
     - ``aad53dc28ccb97b3b2c4ba6bd7ad4c77e89fc841dd23b602cd28053381fd806a``
     - ``build/flow/spares/corrector_spares.csv``
     - \
   * - ``greenfinch_dpc_spares.csv``
     - greenfinch_dpc
     - spares
     - 27,858
     - ``190642be4291e13ad161d1736ba1db6cb4903dfe3c0245dd758f1287de3e2227``
     - ``build/flow/spares/greenfinch_dpc_spares.csv``
     - \
