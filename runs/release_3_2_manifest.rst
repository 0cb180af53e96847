greenfinch-dpc hand-off
=======================

Written by ``scripts/handoff_manifest.py`` at commit ``106458be1727829e6ba8afc427fa72cf1e96f30c``, with a clean tree.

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
     - ``build/signoff/corrector_lp/report.json`` (2026-12-24 03:07:48 UTC)
     - PASS
     - equal to the hand-off GDS
   * - greenfinch_dpc_r32
     - ``signoff/greenfinch_dpc_r32.toml``
     - ``build/flow/greenfinch_dpc_r32/final/greenfinch_dpc.gds``
     - ``build/signoff/greenfinch_dpc_r32/report.json`` (2026-12-24 03:45:10 UTC)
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
     - 2026-12-24 02:52:18 UTC
   * - corrector
     - ``build/flow/corrector_lp/stamps/views``
     - cd0cca410d1f3a6b (input hash)
     - 2026-12-24 02:52:37 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r32/stamps/6_final``
     - 0ae3bc172e565724 (input hash)
     - 2026-12-24 02:54:53 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r32/stamps/views``
     - 9f1e7f4724cb0323 (input hash)
     - 2026-12-24 02:55:44 UTC
   * - corrector
     - ``build/flow/corrector_lp/orfs/logs/asap7/corrector_lp/base/6_1_merge.log``
     - 410f3a59b50e29d9
     - 2026-12-24 02:52:18 UTC
   * - corrector
     - ``build/flow/corrector_lp/orfs/logs/asap7/corrector_lp/base/6_report.log``
     - d43154a985fc8ec6
     - 2026-12-24 02:52:12 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r32/orfs/logs/asap7/greenfinch_dpc_r32/base/6_1_merge.log``
     - 30b7cb216807c63c
     - 2026-12-24 02:54:52 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r32/orfs/logs/asap7/greenfinch_dpc_r32/base/6_report.log``
     - 948bb149c01fe025
     - 2026-12-24 02:54:41 UTC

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
     - ``90d5c8607f1f3c5978164e6058b1278f75564ba32089abf5e4017e4428e8cd02``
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
     - 96,538,290
     - ``715422b3cfc3e4a2b1447c1ba7149b68120309e2c73fd674ff3acb03e6851049``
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
     - 1,135,988
     - ``66e46df2418e32cd66cb648bfc93150526ab8c52d1d372cc9ea2751be2f1d524``
     - ``build/flow/greenfinch_dpc_r32/views/greenfinch_dpc_ss.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_tt.lib``
     - greenfinch_dpc
     - liberty
     - 1,095,165
     - ``29b154bc0536ada59182238f12e7cfdd600cbc4fb994616463cf95d5acc90a12``
     - ``build/flow/greenfinch_dpc_r32/views/greenfinch_dpc_tt.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_ff.lib``
     - greenfinch_dpc
     - liberty
     - 1,089,539
     - ``8b1e7544833eefca194c4c5c0b085cfe93ee28a00b9a6ab5d14080a620c802f2``
     - ``build/flow/greenfinch_dpc_r32/views/greenfinch_dpc_ff.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc.v``
     - greenfinch_dpc
     - netlist
     - 5,318,573
     - ``a0aebe49856dc56d7506c9b9eedc1524fa2670307e3112d422eb2057ed4bcca6``
     - ``build/flow/greenfinch_dpc_r32/final/greenfinch_dpc.v``
     - \
   * - ``greenfinch_dpc.spef``
     - greenfinch_dpc
     - spef
     - 93,148,661
     - ``ee6857b503e6c68ec7953a8afee0674e83d96bd2b5f8bb4df91282f0290aec44``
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
     - 27,896
     - ``18feec8216a020626f76f993684ebf8eaba4bc2e81fd1de69b4a1c5269f4129d``
     - ``build/flow/spares/greenfinch_dpc_spares.csv``
     - \
