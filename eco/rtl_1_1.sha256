# Release 1.1 RTL files, as rtl/ held them before release 1.2 was folded into the sources (commit 7fc91dd).
# The ECO's start is synthesized from a copy of rtl/ with eco/ahb_error_response.patch reversed, which must equal them.
# Written by checks/digests.py --write; compared by checks/digests.py --check.
da35635280113418b43ce25f6c4545accea655fa109e6e47e85ebf4b0e7bf3af  rtl/vdtlb_ahb_slave.sv
4a6ea81ecc5613a7b387487901bb5d1188dfc5a64701bd0978a8144caf12940b  rtl/vdtlb_clock_gate.sv
c42a0260845e7fcf504647be594d7f9d4d6b890680f8c5216d484e28d54d005d  rtl/vdtlb_dispatch.sv
9cbdb1a7c871d0a06645be3cbbf50fce330c710f8fe9f8137fed10c84d6c11ff  rtl/vdtlb_drain_check.sv
c99bf862704c0a78927510919eb56e707a56fee03a3e15234ffacc328f00cc4a  rtl/vdtlb_fill_unit.sv
a86cfa4b8c789f67098398e2f013c0143945e312c07e4a915657fbf7899197d5  rtl/vdtlb_inv_unit.sv
63a88afddba956f7e3cf0f1f67887dabae97747481a5412ee75ce08cd9c00370  rtl/vdtlb_pkg.sv
76db669d79e3081e1b988dd9e4fe67e18f434b24aff22eb4c716ec88f4eaf63d  rtl/vdtlb_reg_file.sv
51737c8924e54c39a5b607df7ae484e217bd46110e834499afd587e6ef58a164  rtl/vdtlb_request_buffer.sv
d12523a8482a30ad96fdd651c4617ece65c81c60cc3f8b2cf99a97877e1c0018  rtl/vdtlb_reset_sync.sv
e324e26fae8acd495cf1ff7a52c50ab2bf83b96fbfd0d9ee9031bc028ffef006  rtl/vdtlb_response_fifo.sv
2142602a592a391392486c1b926842d12724fb53c688a9a0d60853e9c5f17c8a  rtl/vdtlb_slice.sv
9fced18440610c84e1ac455705c1c33cfcc2d7b27ae1d65fecebde69aaf4750a  rtl/vdtlb_slice_bank_state.sv
9104ca8d8859654224902a7cc438b39dbecd23b0b979d8584a01e445a15420b9  rtl/vdtlb_slice_fill.sv
1c0ccf93be5fee942cac2901a6e9d91dbb55950124374f249fb60d5094ce854a  rtl/vdtlb_slice_gb.sv
bdf334aec34f3069c04378f3d60b8f04a3da7122cf97a07c10bd3171bc3e7132  rtl/vdtlb_slice_plru_pick.sv
014040f25e6281ddd4de185c0a8e625b6ee38077ebe0d6711afe6f7d7b4e73af  rtl/vdtlb_slice_plru_touch.sv
11cb43296563207c6fadf9bde106c1f8bb7e55f9af7cdfef47248261a0562a38  rtl/vdtlb_slice_walk.sv
9e4587d3273600bedde6a5253cc1caf0ffd02575ffc0f7560b016d4a454c234d  rtl/vdtlb_sram_256x128.sv
caf5223fe2bbfccfdbecb66a1e6dad1bda424fc33d9cb48f32fe6172ded12d2c  rtl/vdtlb_sram_64x256.sv
6ceb5ed5d18b5cab98efa755ce3f76f513b91a3659ebfaa09c1c774acfc2ee7e  rtl/vdtlb_sync.sv
47b9531838bde53e363a2929de0f5068cad5e35bb5018bf2727e566f97e5c131  rtl/vdtlb_tag_delay.sv
be83fd0781fc8d9a912df5970826bc9fc84ced9f6df082a9c10380016d07e02e  rtl/vdtlb_top.sv
