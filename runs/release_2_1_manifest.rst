greenfinch-dpc hand-off
=======================

Written by ``scripts/handoff_manifest.py`` at commit ``dcd93c1a1ee5a52508f0764e1218984753133c67``, with a clean tree.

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
   * - corrector_metal
     - ``signoff/corrector_metal.toml``
     - ``build/flow/corrector_metal/final/corrector.gds``
     - ``build/signoff/corrector_metal/report.json`` (2026-12-23 00:00:13 UTC)
     - PASS
     - equal to the hand-off GDS
   * - greenfinch_dpc_metal
     - ``signoff/greenfinch_dpc_metal.toml``
     - ``build/flow/greenfinch_dpc_metal/final/greenfinch_dpc.gds``
     - ``build/signoff/greenfinch_dpc_metal/report.json`` (2026-12-23 00:22:00 UTC)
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
     - ``build/flow/corrector_metal/stamps/6_final``
     - f4a5118174939b5c (input hash)
     - 2026-12-22 23:44:35 UTC
   * - corrector
     - ``build/flow/corrector_metal/stamps/views``
     - b9aabe3349400ae9 (input hash)
     - 2026-12-22 23:45:12 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_metal/stamps/6_final``
     - 90b9815eb78537ba (input hash)
     - 2026-12-22 23:47:48 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_metal/stamps/views``
     - c2548f747a2cf5c7 (input hash)
     - 2026-12-22 23:48:28 UTC
   * - corrector
     - ``build/flow/corrector_metal/orfs/logs/asap7/corrector_metal/base/6_1_merge.log``
     - c9e292ee07eb2faa
     - 2026-12-22 23:44:35 UTC
   * - corrector
     - ``build/flow/corrector_metal/orfs/logs/asap7/corrector_metal/base/6_report.log``
     - 2b1d860c88d3e169
     - 2026-12-22 23:44:29 UTC
   * - corrector
     - ``build/flow/corrector_metal/orfs/results/asap7/corrector_metal/base/eco.log``
     - 6c344c115a1e8d3b
     - 2026-12-22 23:44:26 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_metal/orfs/logs/asap7/greenfinch_dpc_metal/base/6_1_merge.log``
     - 36053410a781b8e7
     - 2026-12-22 23:47:48 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_metal/orfs/logs/asap7/greenfinch_dpc_metal/base/6_report.log``
     - 79889ae8e6702e32
     - 2026-12-22 23:47:37 UTC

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
     - 24,779,606
     - ``bea895baa1c44c6fa4d4017517ccb7d0bf76cd43a27f12fbc27c4d1214e9a276``
     - ``build/flow/corrector_metal/final/corrector.gds``
     - the GDS that sign-off of corrector_metal judged (PASS); read by sign-off of greenfinch_dpc_metal; no layout inside fakeram_256x64 (abstract only)
   * - ``corrector.lef``
     - corrector
     - lef
     - 43,521
     - ``6dc027c781c63e996531e7d76d7d5bb15bd9738eb34fdfa0d87e6918d876f7e4``
     - ``build/flow/corrector_metal/views/corrector.lef``
     - read by sign-off of greenfinch_dpc_metal
   * - ``corrector_ss.lib``
     - corrector
     - liberty
     - 649,991
     - ``b462e029270ae1d6ab1b64dba9d6a5770e814bdf35365cce489a9036e9ad8985``
     - ``build/flow/corrector_metal/views/corrector_ss.lib``
     - read by sign-off of greenfinch_dpc_metal; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_tt.lib``
     - corrector
     - liberty
     - 660,709
     - ``2df7e6941a0ea33c5b187cc0406e3bfe872252ee3ae3b6467d7109134aaec333``
     - ``build/flow/corrector_metal/views/corrector_tt.lib``
     - read by sign-off of greenfinch_dpc_metal; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_ff.lib``
     - corrector
     - liberty
     - 657,675
     - ``028c209afb7a208ff620cf3ccf5bbab3b0997d07ce1f5147f8bf6fe451723d52``
     - ``build/flow/corrector_metal/views/corrector_ff.lib``
     - read by sign-off of greenfinch_dpc_metal; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector.v``
     - corrector
     - netlist
     - 2,543,328
     - ``6e91d28116fe4ce97a54335da7838f5fe6f4c0d995dc02ac3aa507544ca49857``
     - ``build/flow/corrector_metal/final/corrector.v``
     - \
   * - ``corrector.spef``
     - corrector
     - spef
     - 19,198,675
     - ``08d10f520f6235c566853536475a72d265981c3f66ba5fc7d2931fad901ba759``
     - ``build/flow/corrector_metal/final/corrector.spef``
     - \
   * - ``corrector.func.sdc``
     - corrector
     - sdc
     - 2,928
     - ``41f01973bd38f9fa2787fe1a34aaa972e05081d9a109b6a0a97fdd8a8be790df``
     - ``constraints/corrector.func.sdc``
     - read by sign-off of corrector_metal
   * - ``corrector.shift.sdc``
     - corrector
     - sdc
     - 1,943
     - ``d490ad7a7801ea903285471658426578c9a01baf71c91727d099ceb82fb522e3``
     - ``constraints/corrector.shift.sdc``
     - read by sign-off of corrector_metal
   * - ``greenfinch_dpc.gds``
     - greenfinch_dpc
     - gds
     - 92,309,602
     - ``89254db676a949f5d2794290178d8c1d49bfa3fce2d65b8ebdde0a2f22e6a7f3``
     - ``build/flow/greenfinch_dpc_metal/final/greenfinch_dpc.gds``
     - the GDS that sign-off of greenfinch_dpc_metal judged (PASS); no layout inside fakeram_256x64, fakeregfile_128x64 (abstract only)
   * - ``greenfinch_dpc.lef``
     - greenfinch_dpc
     - lef
     - 73,292
     - ``901af477b5fe6066683712ad5632132f380d1338dbe31a17809aa41e63c4a811``
     - ``build/flow/greenfinch_dpc_metal/views/greenfinch_dpc.lef``
     - \
   * - ``greenfinch_dpc_ss.lib``
     - greenfinch_dpc
     - liberty
     - 1,120,815
     - ``e15bf417b0d85446cdd49ba69cf77e47e709b61a657e8bf45f90c51b289bfba1``
     - ``build/flow/greenfinch_dpc_metal/views/greenfinch_dpc_ss.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_tt.lib``
     - greenfinch_dpc
     - liberty
     - 1,091,766
     - ``c595383bb61a4840329be779e6150688dd8895dadf500e20d1ee65b916004a86``
     - ``build/flow/greenfinch_dpc_metal/views/greenfinch_dpc_tt.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_ff.lib``
     - greenfinch_dpc
     - liberty
     - 1,083,676
     - ``af412e5471d9cbd976adb9d9028004f71b555489edd3b6065fb1f9ab9a72c9bf``
     - ``build/flow/greenfinch_dpc_metal/views/greenfinch_dpc_ff.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc.v``
     - greenfinch_dpc
     - netlist
     - 5,086,735
     - ``4dcf19bbea6892e7178f62bc4df782337c1cdfd0aa1079172d0ec2c18521df71``
     - ``build/flow/greenfinch_dpc_metal/final/greenfinch_dpc.v``
     - \
   * - ``greenfinch_dpc.spef``
     - greenfinch_dpc
     - spef
     - 86,875,612
     - ``04aecaaa605f26c7b6073a2ece9d078c76c4a10e46f0fd47aa854fb7bf8f5e4c``
     - ``build/flow/greenfinch_dpc_metal/final/greenfinch_dpc.spef``
     - \
   * - ``greenfinch_dpc.func.sdc``
     - greenfinch_dpc
     - sdc
     - 4,586
     - ``027dc628d8d7ebe1ec40464b5687f71945625d35210a55b248b0d045f17ef8fd``
     - ``constraints/greenfinch_dpc.func.sdc``
     - read by sign-off of greenfinch_dpc_metal
   * - ``greenfinch_dpc.shift.sdc``
     - greenfinch_dpc
     - sdc
     - 3,154
     - ``121bdf660c84ed0accab6b21fad006b4ac950f09aad59a951be98547af3510e3``
     - ``constraints/greenfinch_dpc.shift.sdc``
     - read by sign-off of greenfinch_dpc_metal
   * - ``corrector_spares.csv``
     - corrector
     - spares
     - 10,710
     - ``39d3233e49080003692bcb08fde6e29a19c2fe3ac68650cf6b6cba8563ee26e4``
     - ``build/flow/spares/corrector_spares.csv``
     - \
   * - ``greenfinch_dpc_spares.csv``
     - greenfinch_dpc
     - spares
     - 27,331
     - ``bc7bd37886690a0257c2bd26409a065464050dcd1eaa10a91037723b63a885f2``
     - ``build/flow/spares/greenfinch_dpc_spares.csv``
     - \
