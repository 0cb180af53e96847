greenfinch-dpc hand-off
=======================

Written by ``scripts/handoff_manifest.py`` at commit ``3cfc031ea634b5c77230d86d9c3b84a8bb7a8ba4``, with a clean tree.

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
     - ``build/signoff/corrector_metal/report.json`` (2026-12-24 07:17:31 UTC)
     - PASS
     - equal to the hand-off GDS
   * - greenfinch_dpc_r22
     - ``signoff/greenfinch_dpc_r22.toml``
     - ``build/flow/greenfinch_dpc_r22/final/greenfinch_dpc.gds``
     - ``build/signoff/greenfinch_dpc_r22/report.json`` (2026-12-24 07:41:59 UTC)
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
     - d8e45f5d9c75470c (input hash)
     - 2026-12-24 07:01:14 UTC
   * - corrector
     - ``build/flow/corrector_metal/stamps/views``
     - 868eecb0e11e7e93 (input hash)
     - 2026-12-24 07:01:50 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r22/stamps/6_final``
     - 403f5d504e0caac1 (input hash)
     - 2026-12-24 07:03:59 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r22/stamps/views``
     - 1e4b16b8295cc7be (input hash)
     - 2026-12-24 07:04:44 UTC
   * - corrector
     - ``build/flow/corrector_metal/orfs/logs/asap7/corrector_metal/base/6_1_merge.log``
     - e1d93f3dd2daa906
     - 2026-12-24 07:01:14 UTC
   * - corrector
     - ``build/flow/corrector_metal/orfs/logs/asap7/corrector_metal/base/6_report.log``
     - 4b40735df56310dc
     - 2026-12-24 07:01:09 UTC
   * - corrector
     - ``build/flow/corrector_metal/orfs/results/asap7/corrector_metal/base/eco.log``
     - 21e4261ca85e329f
     - 2026-12-24 07:01:07 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r22/orfs/logs/asap7/greenfinch_dpc_r22/base/6_1_merge.log``
     - ace3848f892d5d6a
     - 2026-12-24 07:03:59 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_r22/orfs/logs/asap7/greenfinch_dpc_r22/base/6_report.log``
     - 3b5ab5ab6fe92509
     - 2026-12-24 07:03:49 UTC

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
     - ``4f2d28e8567938437f07899d0ecdf8a29bc5bf503fae50245642affa72d95ff5``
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
     - 93,050,620
     - ``880e1ec065c401b2760ea886d3de3456e657a1316f0c3e9c897660a1035379e0``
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
     - 1,158,021
     - ``be3323b0ed9638904ba4f282931775a0f58114f851c5325b38bcdfec17ac27db``
     - ``build/flow/greenfinch_dpc_r22/views/greenfinch_dpc_ss.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_tt.lib``
     - greenfinch_dpc
     - liberty
     - 1,155,845
     - ``a7601cc22f2b798da52151562cd0aed78a754212d705a28421348d81df64773f``
     - ``build/flow/greenfinch_dpc_r22/views/greenfinch_dpc_tt.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_ff.lib``
     - greenfinch_dpc
     - liberty
     - 1,144,671
     - ``3994e6df72956c78012324b9c71273de63133568c1c241dd3718713b0606980b``
     - ``build/flow/greenfinch_dpc_r22/views/greenfinch_dpc_ff.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc.v``
     - greenfinch_dpc
     - netlist
     - 5,149,818
     - ``6f97a81b3b2aa5fa44df69c2215a74d4df6f6885aab59191b297b51582dbcbd4``
     - ``build/flow/greenfinch_dpc_r22/final/greenfinch_dpc.v``
     - \
   * - ``greenfinch_dpc.spef``
     - greenfinch_dpc
     - spef
     - 88,984,044
     - ``374aec603dc68f847b3c4ad440a6abb12fccda00ff551bc3258a72aa149e9adb``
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
     - 27,765
     - ``7fe2ff94eff165307f2bda6a0e751ea0ae704a532c2567e5d48f00c48251051e``
     - ``build/flow/spares/greenfinch_dpc_spares.csv``
     - \
