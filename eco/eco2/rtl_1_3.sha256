# rtl_1_3.sha256 : SHA-256 of every file under rtl/ in ECO 2's patched copy (release 1.3, 1,125 MHz grade),
# written by: make eco2-source, then in its copy: find rtl -type f | sort | xargs sha256sum
e8584d4cb7546d5c907682283cbb501ddde55de0f4b75b5d6ecfce42582ca737  rtl/macro/fakeregfile_128x64.sv
228cfcd703745679c15f72aff6361f4b10edce028e6f84d6afcef8532a5c6721  rtl/tue_axi_bridge.sv
bfa1003fbde923d1bb0e81ba75c3d7492f79e3e961029d5cb4a47699110786a6  rtl/tue_bank.sv
aa70f71689c02bc176fa1b3db2053ac77abec531077c54fc0e45ea252a90ffd7  rtl/tue_bank_tap.sv
9372d75bd8f1bca20177327734401d61051866d6486811edffefa5e77a32e88b  rtl/tue_capture.sv
55075fadcc58ac061465e9f073bebd88dc136fa8386b810566524753626e4e8a  rtl/tue_clock_gate.sv
3c70156e453267a10c8d7dc3e5988e7bb47edcf3277b2f1959e8b1b0c631e7f6  rtl/tue_norm.sv
6f2518c2aaae9d8a58bbb0b2a5ebbc4a4c77f831833bd7ebb656d1885eed5a58  rtl/tue_norm_power.sv
359d9806ccc27a9f80ab12460e16b91ff774e21cc30abce4dd72037a9118e15c  rtl/tue_norm_scale.sv
54d7cbef72ca58ca0249fce51326d0fc8c933e6199a70c8198347faa0486941b  rtl/tue_norm_step.sv
18c8b7d1c4832ad6836e83ddd539996465ee4e85b1259d8b49ca41071a2b5692  rtl/tue_pkg.sv
bea6e2443c2ac21f42aade5dc54cea3c20cfa8e22bfb39eacc7bae6016bc3aad  rtl/tue_regs.sv
71f050b8b0409abea8da70fbf9249c819d8c5a3db5cb4c5b52eacad70641b6a7  rtl/tue_reset_sync.sv
1e6411e45eba87ef75196baad1899f5f3fbaf32079c7e0b2d49bdc23767c1dd0  rtl/tue_sram_128x64.sv
70201719ef4ad7e2c0fcd0cd38f51ae9c3205fc0df08bc7020929df1af07e6db  rtl/tue_top.sv
534f2e1c0d31abd6eddd74462e84fbba294e6fab73579edb5bf71698aafdc3fb  rtl/tue_xbar.sv
