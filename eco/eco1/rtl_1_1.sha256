# rtl_1_1.sha256 : SHA-256 of every file under rtl/ in release 1.1 (commit b99bf8b),
# written by: git archive b99bf8b rtl | tar -x -C DIR && cd DIR && find rtl -type f | sort | xargs sha256sum
e8584d4cb7546d5c907682283cbb501ddde55de0f4b75b5d6ecfce42582ca737  rtl/macro/fakeregfile_128x64.sv
228cfcd703745679c15f72aff6361f4b10edce028e6f84d6afcef8532a5c6721  rtl/tue_axi_bridge.sv
bfa1003fbde923d1bb0e81ba75c3d7492f79e3e961029d5cb4a47699110786a6  rtl/tue_bank.sv
aa70f71689c02bc176fa1b3db2053ac77abec531077c54fc0e45ea252a90ffd7  rtl/tue_bank_tap.sv
06bb59056dadc3b17900d5f1680568d20ed775ca9bb56ece77e932350b676559  rtl/tue_capture.sv
55075fadcc58ac061465e9f073bebd88dc136fa8386b810566524753626e4e8a  rtl/tue_clock_gate.sv
3c70156e453267a10c8d7dc3e5988e7bb47edcf3277b2f1959e8b1b0c631e7f6  rtl/tue_norm.sv
6f2518c2aaae9d8a58bbb0b2a5ebbc4a4c77f831833bd7ebb656d1885eed5a58  rtl/tue_norm_power.sv
359d9806ccc27a9f80ab12460e16b91ff774e21cc30abce4dd72037a9118e15c  rtl/tue_norm_scale.sv
54d7cbef72ca58ca0249fce51326d0fc8c933e6199a70c8198347faa0486941b  rtl/tue_norm_step.sv
18c8b7d1c4832ad6836e83ddd539996465ee4e85b1259d8b49ca41071a2b5692  rtl/tue_pkg.sv
23ffbb3782b860e909725658e735f45030adfa9a2e4df797a2c9273b5176f3cd  rtl/tue_regs.sv
71f050b8b0409abea8da70fbf9249c819d8c5a3db5cb4c5b52eacad70641b6a7  rtl/tue_reset_sync.sv
1e6411e45eba87ef75196baad1899f5f3fbaf32079c7e0b2d49bdc23767c1dd0  rtl/tue_sram_128x64.sv
24b4d80a02e493a90cfcc594767b985c8975c1b0612286c3c4b0b6ceb6a97e65  rtl/tue_top.sv
534f2e1c0d31abd6eddd74462e84fbba294e6fab73579edb5bf71698aafdc3fb  rtl/tue_xbar.sv
