# Base sources of the patches in eco/, written by make eco-base
4ed98831695ef355db0f64852707ee260c372020e2231878e0087649f32e53c1  rtl/bank.sv
3d991385ea49a6f0dec08c05e04041383b2280eadc1bffb6c3cff9e3db7751d3  rtl/bank_arbiter.sv
4c7befea360e892c60b623666410b68817f5fddce27ba7241028894de5e314e0  rtl/bank_counters.sv
91523a726866cf713107d818ce31f1f4f9aaf34336322f817c041130bfd6dc86  rtl/bank_done_window.sv
34afbc4785583590867d11f3ef9c5059248a4fdf7da13d6aa707bee0e7de5fc5  rtl/bank_lane_queue.sv
af85f37d6d157de39cba5396c43973320683bd980a63f11b8c4349a2218332fe  rtl/bank_read_path.sv
a048f8f046b3915da4083d14c42153ad1141d8e6417cb01346065c2cb19c3783  rtl/bank_ring_node.sv
4f64b3dff48b997db092bf8e6c578cb271d5e7854fdfd068a5b8736147147bda  rtl/bank_scoreboard.sv
9991ec0711310ec291a267280d03c2a77627dd88c7f158f21eb43b02cd2a8396  rtl/bank_write_path.sv
191cedfe562c6f7a37dad7d96b6c8420434016b0a82b80d59948e73bbbf6a69f  rtl/core_control.sv
11d1ebf25858d6f6a57f3e786936c101f692d8e591c5a320799c9f3cdc6d1a16  rtl/flit_assembly.sv
49d19c316d383f9aa7cb345a21d47280f642c8b1e6fe06a0e11a03a1bbdbd146  rtl/ingress_port.sv
0dfda9d0868abafd59f567b56853141f99f871d75567f46ac1b61305faca98d3  rtl/lane_credits.sv
f396447365b3792a21aa1526facc9b1602f7d5ef5c06725f102274910243f4a2  rtl/lib/clock_gate.sv
c54226c90a6f92263fb9ea41b365c7bada96c06c238660f5218ebc13da12ac6c  rtl/lib/line_memory.sv
4576d3604026009118cdc81d0bb8ad4f6b1787623862fcd47504e69c671995ae  rtl/lib/ring_bridge.sv
026036f31381bebe4117ed9bec5b0d2a13e768b8de6e04673f67a140afffbdd5  rtl/lib/sync_2ff.sv
4719337bb9e71cf78e63b21fe4db33b4c2ad8239ae21c710dfe0708c915e2ea6  rtl/lib/sync_reset.sv
874155625dfddf62db85e4ec6be97baefb236aab82ec20646f5a8fa00f457e0a  rtl/open_control.sv
2132a950fcfb11d7e28ccf7fa9de45185f41a9ed9ceda1d0ea4bbee789aa5409  rtl/packer.sv
c1934365aebf28bead9359f4cddeb6a84ca79d0f56d51ab3bb5e2840e0989fc7  rtl/packer_pkg.sv
e51ec4a16a044d47b28ee34bb5ec627977016e4874229ce783babc8fa7192cd9  rtl/release_control.sv
cb92aa896060c749962d044e42cf4a542f7e9a13743a954fb84c12d79f89e400  rtl/reset_control.sv
3251e77c87b5c323d0552e6820277ed782ebac94903e9f1b8078eb1fb1a3aeec  rtl/status_counters.sv
d73f816edd6e7b40d4754525c9fc876b7ceff15aedc86e61f9d6399f976a5195  rtl/top_ring_node.sv
0c88bb2ed163ec1f121a30e8747ff9a237b1836fbe52b8478a53ed0d89b5897f  sim/fakeregfile_128x64.sv
ca2d0583c905c83a6b15d35e26a27a7b21909fb7f6410ffe5248250a7115b4c8  tb/egress_receiver.sv
97f0fcff5484ceaa84dad66e7cbe369469713e8c03483ffac8574e7826d7899c  tb/packer_tb.sv
004613391a223344a6c98c8dd8425bc0457278307e5624e644b34e41a01fba5f  tb/packer_tb_pkg.sv
e3a61c58ca8848e607239eadc0c154ed47e4dcfdaa92f2023303eabf164e2a5e  tb/packer_tb_tests.svh
03d33be0dd0fe842e14c6a7474f1914552082313a7bbd350f937a27a97cc88f0  tb/ring_master.sv
90971c440c9aeae75867fe7d0c38e0272955c0a7449ef15b0873b3e44566f7af  design.json
