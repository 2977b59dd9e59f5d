# Release 1.3's rtl/, from which the base layers of release 1.4 are built. Written by make base-rtl-record.
e87fe392207952195c07c8f0e100e0cff5612562f44f4bc31e1c059e57cf26a4  rtl/files.f
03d29f22990b06932ad9d32070399d75173e079e8705d50009170bdfab10b43c  rtl/clock_gate.sv
b6b841880157ed2378bdb7d2ba2319a5d6b5e8ddffd7964ce02d3e2536fd29eb  rtl/sync_2ff.sv
59c4d09bd712ecfeda64b1e47c3e19fdd3ce9fe7ff7b211582e866804c027d8b  rtl/reset_sync.sv
7e5488944822b655262778ba4e7f76e25b00b7e82d6ffe869f2b73dcb58405ec  rtl/sram_256x64.sv
5537d01aa90b38e771365130ce6846c3e0ec6a455904f7d9b549c542eed08e4e  rtl/sram_256x48.sv
d326ab037d11e9c96850b4134048f216dad1aadd2d2a6f4a4bbd16365869cd54  rtl/grake_cmul.sv
35f3097af33a7d298a814f910c034c739fcd5921641b3d30ed73ac37fc734276  rtl/grake_recip.sv
ba519a3c3920f77ce5e26e3006ef5593e359a72e7792cbbbb27f64654c734fa3  rtl/grake_input.sv
05cd43f4488d7f3b14ba6997d7f380b3990040d6f42d4695955d6c685b907eb1  rtl/grake_history.sv
c8a023da42d496ab0a1d79cad945f5eadf62ffd299708849612104fb3113aa35  rtl/grake_estimator.sv
7f58f9f0d770f6e6ef4c5c509f3a3028b80c4d9260722dfef89109e783003ee7  rtl/grake_rls.sv
7f1f12af998d5889d9aaa1ba39b30888b85ed9403c28f8b14f54eac6fc408110  rtl/grake_weight.sv
fe3c717f2747ddbf89b62fc61a46d5d084dca17fa690f6cb31c896b6a45f7421  rtl/grake_combiner.sv
c79732925e12641b63d336c1f31c4c438a53356772cad8de09c429380841abc9  rtl/grake_regs.sv
f5db5d6f0da0ac8f8104bcc190ce9f6300c9d45b2a9615ed411e53ee19db84e5  rtl/grake_cfg_port.sv
92e5a7b5d46fce000c18512333587afee6c08fdf73c5553be6dd95aad80eff2e  rtl/grake.sv
