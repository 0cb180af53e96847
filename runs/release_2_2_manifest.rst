greenfinch-dpc hand-off
=======================

Written by ``scripts/handoff_manifest.py`` at commit ``204018110f72b7e60682619c7b6eefe1527be2cf``, with a clean tree.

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
     - ``build/signoff/corrector_metal/report.json`` (2026-12-24 03:48:01 UTC)
     - PASS
     - equal to the hand-off GDS
   * - greenfinch_dpc_r22
     - ``signoff/greenfinch_dpc_r22.toml``
     - ``build/flow/greenfinch_dpc_r22/final/greenfinch_dpc.gds``
     - ``build/signoff/greenfinch_dpc_r22/report.json`` (2026-12-24 04:16:18 UTC)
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
     - 57acdcda591c5448 (input hash)
     - 2026-12-24 03:27:39 UTC
   * - corrector
     - ``build/flow/corrector_metal/stamps/views``
     - 868eecb0e11e7e93 (input hash)
     - 2026-12-24 03:28:35 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r22/stamps/6_final``
     - 4ab7d95b693149e6 (input hash)
     - 2026-12-24 03:31:54 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r22/stamps/views``
     - e6c2559cc62d83f5 (input hash)
     - 2026-12-24 03:32:44 UTC
   * - corrector
     - ``build/flow/corrector_metal/orfs/logs/asap7/corrector_metal/base/6_1_merge.log``
     - bae85415095bdcff
     - 2026-12-24 03:27:39 UTC
   * - corrector
     - ``build/flow/corrector_metal/orfs/logs/asap7/corrector_metal/base/6_report.log``
     - e4c6d96ccd162900
     - 2026-12-24 03:27:33 UTC
   * - corrector
     - ``build/flow/corrector_metal/orfs/results/asap7/corrector_metal/base/eco.log``
     - abb9de8409c949f4
     - 2026-12-24 03:27:29 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r22/orfs/logs/asap7/greenfinch_dpc_r22/base/6_1_merge.log``
     - a49ce685d81ffd9b
     - 2026-12-24 03:31:53 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r22/orfs/logs/asap7/greenfinch_dpc_r22/base/6_report.log``
     - 207b6577b92c75fd
     - 2026-12-24 03:31:39 UTC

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
     - ``a89b83edb800b484cbba4369fe386d1d0a0f3324541197d40f29a03b83a0c239``
     - ``build/flow/corrector_metal/final/corrector.gds``
     - the GDS that sign-off of corrector_metal judged (PASS); read by sign-off of greenfinch_dpc_r22; no layout inside fakeram_256x64 (abstract only)
   * - ``corrector.lef``
     - corrector
     - lef
     - 43,521
     - ``6dc027c781c63e996531e7d76d7d5bb15bd9738eb34fdfa0d87e6918d876f7e4``
     - ``build/flow/corrector_metal/views/corrector.lef``
     - read by sign-off of greenfinch_dpc_r22
   * - ``corrector_ss.lib``
     - corrector
     - liberty
     - 649,991
     - ``b462e029270ae1d6ab1b64dba9d6a5770e814bdf35365cce489a9036e9ad8985``
     - ``build/flow/corrector_metal/views/corrector_ss.lib``
     - read by sign-off of greenfinch_dpc_r22; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_tt.lib``
     - corrector
     - liberty
     - 660,709
     - ``2df7e6941a0ea33c5b187cc0406e3bfe872252ee3ae3b6467d7109134aaec333``
     - ``build/flow/corrector_metal/views/corrector_tt.lib``
     - read by sign-off of greenfinch_dpc_r22; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_ff.lib``
     - corrector
     - liberty
     - 657,675
     - ``028c209afb7a208ff620cf3ccf5bbab3b0997d07ce1f5147f8bf6fe451723d52``
     - ``build/flow/corrector_metal/views/corrector_ff.lib``
     - read by sign-off of greenfinch_dpc_r22; estimate: rests on the typical-only view of fakeram_256x64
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
     - 90,373,308
     - ``5f7f7f8118b9d6afabf697bd2f75e17fbd00265aabef17304951b012a56c89f5``
     - ``build/flow/greenfinch_dpc_r22/final/greenfinch_dpc.gds``
     - the GDS that sign-off of greenfinch_dpc_r22 judged (PASS); no layout inside fakeram_256x64, fakeregfile_128x64 (abstract only)
   * - ``greenfinch_dpc.lef``
     - greenfinch_dpc
     - lef
     - 73,292
     - ``901af477b5fe6066683712ad5632132f380d1338dbe31a17809aa41e63c4a811``
     - ``build/flow/greenfinch_dpc_r22/views/greenfinch_dpc.lef``
     - \
   * - ``greenfinch_dpc_ss.lib``
     - greenfinch_dpc
     - liberty
     - 1,158,582
     - ``b39881084b2ba76c1daab285969921f165637d14e866a9ee080834fc47d81bef``
     - ``build/flow/greenfinch_dpc_r22/views/greenfinch_dpc_ss.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_tt.lib``
     - greenfinch_dpc
     - liberty
     - 1,178,012
     - ``44ea4ccc47289455fc07e1d7046be9ce36bb2eeec3f3f863ba0b7d63e1b73674``
     - ``build/flow/greenfinch_dpc_r22/views/greenfinch_dpc_tt.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_ff.lib``
     - greenfinch_dpc
     - liberty
     - 1,143,970
     - ``cdc3f4aa383a327af387aa7247388e210e956d3b31fa5adeebf2c78536dcc353``
     - ``build/flow/greenfinch_dpc_r22/views/greenfinch_dpc_ff.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc.v``
     - greenfinch_dpc
     - netlist
     - 5,097,261
     - ``5e4ad908c9c2c9df0bc7a56c0eaa924718f2932842827867843a418bff3817e4``
     - ``build/flow/greenfinch_dpc_r22/final/greenfinch_dpc.v``
     - \
   * - ``greenfinch_dpc.spef``
     - greenfinch_dpc
     - spef
     - 79,295,743
     - ``f2fbc7ff73050b0e26866f6cf9f13d3b4aba87a4c85c21b782b0ec30aba46256``
     - ``build/flow/greenfinch_dpc_r22/final/greenfinch_dpc.spef``
     - \
   * - ``greenfinch_dpc.func.sdc``
     - greenfinch_dpc
     - sdc
     - 4,586
     - ``027dc628d8d7ebe1ec40464b5687f71945625d35210a55b248b0d045f17ef8fd``
     - ``constraints/greenfinch_dpc.func.sdc``
     - read by sign-off of greenfinch_dpc_r22
   * - ``greenfinch_dpc.shift.sdc``
     - greenfinch_dpc
     - sdc
     - 3,154
     - ``121bdf660c84ed0accab6b21fad006b4ac950f09aad59a951be98547af3510e3``
     - ``constraints/greenfinch_dpc.shift.sdc``
     - read by sign-off of greenfinch_dpc_r22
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
     - 27,089
     - ``5ff3eb537f1d04738ea8dc7202f3cd166278468bc5096aedb786e47e2d4c47cb``
     - ``build/flow/spares/greenfinch_dpc_spares.csv``
     - \
