greenfinch-dpc hand-off
=======================

Written by ``scripts/handoff_manifest.py`` at commit ``7dcfb20a3069836a260f20259566040b6b826d14``, with a clean tree.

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
     - ``build/signoff/corrector_lp/report.json`` (2026-12-23 12:14:11 UTC)
     - PASS
     - equal to the hand-off GDS
   * - greenfinch_dpc_lp
     - ``signoff/greenfinch_dpc_lp.toml``
     - ``build/flow/greenfinch_dpc_lp/final/greenfinch_dpc.gds``
     - ``build/signoff/greenfinch_dpc_lp/report.json`` (2026-12-23 12:38:23 UTC)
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
     - 2026-12-23 11:59:37 UTC
   * - corrector
     - ``build/flow/corrector_lp/stamps/views``
     - cd0cca410d1f3a6b (input hash)
     - 2026-12-23 11:59:59 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_lp/stamps/6_final``
     - 065304a9385b3764 (input hash)
     - 2026-12-23 12:02:03 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_lp/stamps/views``
     - 3d5bf75645905fce (input hash)
     - 2026-12-23 12:02:52 UTC
   * - corrector
     - ``build/flow/corrector_lp/orfs/logs/asap7/corrector_lp/base/6_1_merge.log``
     - df7f276dd39e4c1e
     - 2026-12-23 11:59:37 UTC
   * - corrector
     - ``build/flow/corrector_lp/orfs/logs/asap7/corrector_lp/base/6_report.log``
     - 293059124cb1f2a5
     - 2026-12-23 11:59:32 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_lp/orfs/logs/asap7/greenfinch_dpc_lp/base/6_1_merge.log``
     - 37b3f9bd4642765a
     - 2026-12-23 12:02:03 UTC
   * - greenfinch_dpc
     - ``build/flow/greenfinch_dpc_lp/orfs/logs/asap7/greenfinch_dpc_lp/base/6_report.log``
     - cac3c747f9c18fb1
     - 2026-12-23 12:01:51 UTC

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
     - ``3a7a2a133dbc4151ff486146c7e13c5aad02527d49591c2ace2c0dd0118ac97c``
     - ``build/flow/corrector_lp/final/corrector.gds``
     - the GDS that sign-off of corrector_lp judged (PASS); read by sign-off of greenfinch_dpc_lp; no layout inside fakeram_256x64 (abstract only)
   * - ``corrector.lef``
     - corrector
     - lef
     - 43,521
     - ``28ac0dc230f024021e3c0232fc5bbaa3532e25bd572089204c363ba4bedc782d``
     - ``build/flow/corrector_lp/views/corrector.lef``
     - read by sign-off of greenfinch_dpc_lp
   * - ``corrector_ss.lib``
     - corrector
     - liberty
     - 652,194
     - ``94d4eb7209b483d6f0f1c7d6dea37645a600c549ef82a6172a53dd40d76f2041``
     - ``build/flow/corrector_lp/views/corrector_ss.lib``
     - read by sign-off of greenfinch_dpc_lp; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_tt.lib``
     - corrector
     - liberty
     - 657,158
     - ``42617f4ea631986d1c1c7111c09622244ed40cd5a43119033145e72711098f48``
     - ``build/flow/corrector_lp/views/corrector_tt.lib``
     - read by sign-off of greenfinch_dpc_lp; estimate: rests on the typical-only view of fakeram_256x64
   * - ``corrector_ff.lib``
     - corrector
     - liberty
     - 657,954
     - ``5164bed44f09c83cd6794199c7e66118e9a4cbe7cd6d96b725ca3e7f89de7d63``
     - ``build/flow/corrector_lp/views/corrector_ff.lib``
     - read by sign-off of greenfinch_dpc_lp; estimate: rests on the typical-only view of fakeram_256x64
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
     - 95,114,094
     - ``5238584cb8a3dcdcf678e006ebadb9a7ed728cdea79d8d3aefa42b8d8c01dff8``
     - ``build/flow/greenfinch_dpc_lp/final/greenfinch_dpc.gds``
     - the GDS that sign-off of greenfinch_dpc_lp judged (PASS); no layout inside fakeram_256x64, fakeregfile_128x64 (abstract only)
   * - ``greenfinch_dpc.lef``
     - greenfinch_dpc
     - lef
     - 73,278
     - ``b7f622877dd67ee7fdc8b9ce939cebf31d86985bb0e32c5bbb9707992b348603``
     - ``build/flow/greenfinch_dpc_lp/views/greenfinch_dpc.lef``
     - \
   * - ``greenfinch_dpc_ss.lib``
     - greenfinch_dpc
     - liberty
     - 1,163,658
     - ``aa224bd8746ff483ae32ed2693aaea0113d8155d9ae8da7a75a5703736979011``
     - ``build/flow/greenfinch_dpc_lp/views/greenfinch_dpc_ss.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_tt.lib``
     - greenfinch_dpc
     - liberty
     - 1,176,530
     - ``f4c87f23b0f1a5881c4c1b54c2318448185886b549910393a1ed398c7f51010d``
     - ``build/flow/greenfinch_dpc_lp/views/greenfinch_dpc_tt.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc_ff.lib``
     - greenfinch_dpc
     - liberty
     - 1,144,847
     - ``78e3e8c5b46005cbd49b56a2209f43f73af051f98d15459a481b8911ecaccd56``
     - ``build/flow/greenfinch_dpc_lp/views/greenfinch_dpc_ff.lib``
     - estimate: rests on the typical-only view of fakeram_256x64, fakeregfile_128x64
   * - ``greenfinch_dpc.v``
     - greenfinch_dpc
     - netlist
     - 5,367,277
     - ``576220e689285d832e47d8383bc8c9192631a5765e6b0e878a6f4327b9c84278``
     - ``build/flow/greenfinch_dpc_lp/final/greenfinch_dpc.v``
     - \
   * - ``greenfinch_dpc.spef``
     - greenfinch_dpc
     - spef
     - 89,371,333
     - ``1eaedbbba3810eaa04fa17acef1105252706e5e38cca16daa27ec518ddaae8bd``
     - ``build/flow/greenfinch_dpc_lp/final/greenfinch_dpc.spef``
     - \
   * - ``greenfinch_dpc_speed.func.sdc``
     - greenfinch_dpc
     - sdc
     - 4,608
     - ``4462d52daf20436743bef5b32a5bbddd0a917b083a0bd2fda029a9e038c41a5b``
     - ``constraints/greenfinch_dpc_speed.func.sdc``
     - read by sign-off of greenfinch_dpc_lp
   * - ``greenfinch_dpc.shift.sdc``
     - greenfinch_dpc
     - sdc
     - 3,154
     - ``121bdf660c84ed0accab6b21fad006b4ac950f09aad59a951be98547af3510e3``
     - ``constraints/greenfinch_dpc.shift.sdc``
     - read by sign-off of greenfinch_dpc_lp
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
     - 27,808
     - ``b184f8c5604e9d2c6a5a0971f0ed65664a5a6dd2f3c06928a96ea522e815d142``
     - ``build/flow/spares/greenfinch_dpc_spares.csv``
     - \
