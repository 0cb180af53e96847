greenfinch-dpc hand-off
=======================

Written by ``scripts/handoff_manifest.py`` at commit ``fcde6e17bc80f1c893607382a93a7a3cbdbefa96``, with a clean tree.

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
   * - corrector_compact
     - ``signoff/corrector_compact.toml``
     - ``build/flow/corrector_compact/final/corrector.gds``
     - ``build/signoff/corrector_compact/report.json`` (2026-12-22 03:45:35 UTC)
     - PASS
     - equal to the hand-off GDS
   * - greenfinch_dpc_compact
     - ``signoff/greenfinch_dpc_compact.toml``
     - ``build/flow/greenfinch_dpc_compact/final/greenfinch_dpc.gds``
     - ``build/signoff/greenfinch_dpc_compact/report.json`` (2026-12-22 04:11:19 UTC)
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
     - ``build/flow/corrector_compact/stamps/6_final``
     - 01bbcd8d3d64c84d (input hash)
     - 2026-12-22 03:34:13 UTC
   * - corrector
     - ``build/flow/corrector_compact/stamps/views``
     - 4df98d6b4de3d9ee (input hash)
     - 2026-12-22 03:34:35 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_compact/stamps/6_final``
     - 5a61cab58685cb2e (input hash)
     - 2026-12-22 03:36:55 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_compact/stamps/views``
     - a1bfb2f626277480 (input hash)
     - 2026-12-22 03:37:45 UTC
   * - corrector
     - ``build/flow/corrector_compact/orfs/logs/asap7/corrector_compact/base/6_1_merge.log``
     - c6c9230114898949
     - 2026-12-22 03:34:13 UTC
   * - corrector
     - ``build/flow/corrector_compact/orfs/logs/asap7/corrector_compact/base/6_report.log``
     - fcbeff16acb62e26
     - 2026-12-22 03:34:06 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_compact/orfs/logs/asap7/greenfinch_dpc_compact/base/6_1_merge.log``
     - 91623c8dc7f64ec1
     - 2026-12-22 03:36:55 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_compact/orfs/logs/asap7/greenfinch_dpc_compact/base/6_report.log``
     - b80968dcfdaa07fa
     - 2026-12-22 03:36:44 UTC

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
     - 24,755,206
     - ``89bc6a6593ea5e656c4f194c4c91987e0582ec040bcda4a7cc8835614f3d72c7``
     - ``build/flow/corrector_compact/final/corrector.gds``
     - the GDS that sign-off of corrector_compact judged (PASS); read by sign-off of greenfinch_dpc_compact; no layout inside fakeram_256x64 (abstract only)
   * - ``corrector.lef``
     - corrector
     - lef
     - 43,521
     - ``6dc027c781c63e996531e7d76d7d5bb15bd9738eb34fdfa0d87e6918d876f7e4``
     - ``build/flow/corrector_compact/views/corrector.lef``
     - read by sign-off of greenfinch_dpc_compact
   * - ``corrector_ss.lib``
     - corrector
     - liberty
     - 650,128
     - ``083465954a08cca159c7fc9315c9ec6ab62a44571e31bac0499ae5227d9b1a5d``
     - ``build/flow/corrector_compact/views/corrector_ss.lib``
     - read by sign-off of greenfinch_dpc_compact; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_tt.lib``
     - corrector
     - liberty
     - 661,210
     - ``74d8232d71bbd5100e970fcb4e2722cf447ce2243b9f733ddff9b190a217fce9``
     - ``build/flow/corrector_compact/views/corrector_tt.lib``
     - read by sign-off of greenfinch_dpc_compact; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_ff.lib``
     - corrector
     - liberty
     - 657,740
     - ``6587d5fbd5500ade4961158ae9d8e90d393e6da3b5877dbbb73d07f73264c66e``
     - ``build/flow/corrector_compact/views/corrector_ff.lib``
     - read by sign-off of greenfinch_dpc_compact; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector.v``
     - corrector
     - netlist
     - 2,542,831
     - ``b3db30b2c03e234e48e03fedfb08a669f63a31e5816c7956e6126b743d38475d``
     - ``build/flow/corrector_compact/final/corrector.v``
     - \
   * - ``corrector.spef``
     - corrector
     - spef
     - 19,156,612
     - ``324aeb1c241c4cb71a33fc8e748d7f14fc5d84adb302956dda75ab01c330d59c``
     - ``build/flow/corrector_compact/final/corrector.spef``
     - \
   * - ``corrector.func.sdc``
     - corrector
     - sdc
     - 2,928
     - ``41f01973bd38f9fa2787fe1a34aaa972e05081d9a109b6a0a97fdd8a8be790df``
     - ``constraints/corrector.func.sdc``
     - read by sign-off of corrector_compact
   * - ``corrector.shift.sdc``
     - corrector
     - sdc
     - 1,943
     - ``d490ad7a7801ea903285471658426578c9a01baf71c91727d099ceb82fb522e3``
     - ``constraints/corrector.shift.sdc``
     - read by sign-off of corrector_compact
   * - ``greenfinch_dpc.gds``
     - greenfinch_dpc
     - gds
     - 92,285,202
     - ``a55938fec80ef716db838f8eb217fac6c4bfb8264fdf06989b95a4f503b5f4ad``
     - ``build/flow/greenfinch_dpc_compact/final/greenfinch_dpc.gds``
     - the GDS that sign-off of greenfinch_dpc_compact judged (PASS); no layout inside fakeram_256x64, fakeregfile_128x64 (abstract only)
   * - ``greenfinch_dpc.lef``
     - greenfinch_dpc
     - lef
     - 73,292
     - ``901af477b5fe6066683712ad5632132f380d1338dbe31a17809aa41e63c4a811``
     - ``build/flow/greenfinch_dpc_compact/views/greenfinch_dpc.lef``
     - \
   * - ``greenfinch_dpc_ss.lib``
     - greenfinch_dpc
     - liberty
     - 1,120,825
     - ``4595ed618db6b71497d35d5775896ad3b9befa1ca8be7c3131de4eb97b57ed26``
     - ``build/flow/greenfinch_dpc_compact/views/greenfinch_dpc_ss.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_tt.lib``
     - greenfinch_dpc
     - liberty
     - 1,091,770
     - ``5629363fa1813c813fb5405d1045cec64ca9e23a15b8d11e60bee54c3071e885``
     - ``build/flow/greenfinch_dpc_compact/views/greenfinch_dpc_tt.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_ff.lib``
     - greenfinch_dpc
     - liberty
     - 1,083,670
     - ``65cef2ddeaae1960999551004a0046dd58f48353422bcd9cec6f240381f1e96c``
     - ``build/flow/greenfinch_dpc_compact/views/greenfinch_dpc_ff.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc.v``
     - greenfinch_dpc
     - netlist
     - 5,086,735
     - ``4dcf19bbea6892e7178f62bc4df782337c1cdfd0aa1079172d0ec2c18521df71``
     - ``build/flow/greenfinch_dpc_compact/final/greenfinch_dpc.v``
     - \
   * - ``greenfinch_dpc.spef``
     - greenfinch_dpc
     - spef
     - 86,875,612
     - ``04aecaaa605f26c7b6073a2ece9d078c76c4a10e46f0fd47aa854fb7bf8f5e4c``
     - ``build/flow/greenfinch_dpc_compact/final/greenfinch_dpc.spef``
     - \
   * - ``greenfinch_dpc.func.sdc``
     - greenfinch_dpc
     - sdc
     - 4,586
     - ``027dc628d8d7ebe1ec40464b5687f71945625d35210a55b248b0d045f17ef8fd``
     - ``constraints/greenfinch_dpc.func.sdc``
     - read by sign-off of greenfinch_dpc_compact
   * - ``greenfinch_dpc.shift.sdc``
     - greenfinch_dpc
     - sdc
     - 3,154
     - ``121bdf660c84ed0accab6b21fad006b4ac950f09aad59a951be98547af3510e3``
     - ``constraints/greenfinch_dpc.shift.sdc``
     - read by sign-off of greenfinch_dpc_compact
   * - ``corrector_spares.csv``
     - corrector
     - spares
     - 11,332
     - ``84ca5e34bdfbd1d245ed4c1ef27c27ef314deda1a0376f9b8eeb3b3f37eda3c9``
     - ``build/flow/spares/corrector_spares.csv``
     - \
   * - ``greenfinch_dpc_spares.csv``
     - greenfinch_dpc
     - spares
     - 27,331
     - ``bc7bd37886690a0257c2bd26409a065464050dcd1eaa10a91037723b63a885f2``
     - ``build/flow/spares/greenfinch_dpc_spares.csv``
     - \
