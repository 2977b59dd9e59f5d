# Base (release 1.3) and ECO files of release 1.4. Written by make layout-record from a build of commit d9ae7ed.
bbf5aab28a0bc9a45f0f55caa837b4008d8d43522e51a15a5c6b3760eeafe165  build/grake/1_synth.v
e45d878ec4964f78347b7aa111ecce735ef46f43778792c5e80b3b158d56e2fc  build/grake/final.v
fed1bf9716bec0dbd3e5847ba13fde768452eadebb553eb9cc75b5a2c81eb1fa  build/grake/final.def
53e2aef177554e6183cf427573b8d83e5954bf503d45627cae86271fd7ad9957  build/grake/final.gds
a5b2ebb52fafead2e77aca6d4f75fca19ef498875955a3d6a1839a7cdd06855d  build/grake/views/grake.spef
146a21958c40b6d1df8c5727790e4f939aac445c89729854b25012c2f94d0c3e  build/grake/views/grake.lef
af5c977ad3d649d0f7cb7091abfc55c9100c436e6f40deb7cb53b9a3c286b443  build/grake/views/grake_typ.lib
7513906f9a5b27831b89d7f995dfd3c9d59c984eed8c50992f320ebce8813951  build/eco/saturated/1_synth_eco.v
cbdce409e829db81a4e8e015d812b0932ec30ce380d3a2c27600884ddc746ff0  build/eco/saturated/final.v
cdd3e0796fc45bc5d0b488fb6100040eb51574c7e1c968b82bf9b399d3796444  build/eco/saturated/final.def
463a6850aeef4164457049c8ea73a9681da4307b28c0aafa503f2899c0a7f589  build/eco/saturated/final.gds
e04c78450b983284e1eefbf99f11fd5a5685a1c0301ac2bbf7a6a84162da1abc  build/eco/saturated/scan_chains.tcl
2ceec449cc11ad9886c7e14f5004b7b7c658af1ef84a3091a71f0fbb64cf6a95  build/eco/saturated/views/grake.spef
146a21958c40b6d1df8c5727790e4f939aac445c89729854b25012c2f94d0c3e  build/eco/saturated/views/grake.lef
bfff28f72dca71bf02ac257febbc6fbec17b150ec150aaed73f79d2eb13d3f41  build/eco/saturated/views/grake_typ.lib
