// ============================================================================
// tile_cases_pkg.sv : hard fine-combine cases, generated
// ============================================================================
// Written by tests/combine_cases/make_cases.py --seed 7 --samples 400000.
// 246 cases reach 162 index windows of the combine.
package tile_cases_pkg;

  localparam int CASE_COUNT = 246;

  // {prep free, prep occ, update free, update occ}, the prep applied to an
  // unknown cell
  localparam bit [31:0] CASES [CASE_COUNT] = '{
    32'hff0000f0, 32'h00fff000, 32'hff0000f1, 32'h00fff100, 32'hff0000f2, 32'h00fff200,
    32'hff0000f3, 32'h00fff300, 32'hff0000f4, 32'h00fff400, 32'hff0000f5, 32'h00fff500,
    32'hff0000f6, 32'h00fff600, 32'hff0000f7, 32'h00fff700, 32'hff0000f8, 32'h00fff800,
    32'hff0000f9, 32'h00fff900, 32'hff0000fa, 32'h00fffa00, 32'hff0000fb, 32'h00fffb00,
    32'hff0000fc, 32'h00fffc00, 32'hff0000fd, 32'h00fffd00, 32'hff0000fe, 32'h00fffe00,
    32'hff0000ff, 32'h00ffff00, 32'h0001ff00, 32'h0001ffff, 32'h010000ff, 32'h0002ff00,
    32'h0002ffff, 32'h020000ff, 32'h0003ff00, 32'h0003ffff, 32'h030000ff, 32'h0005ff00,
    32'h0005ffff, 32'h050000ff, 32'h0008ff00, 32'h0008ffff, 32'h080000ff, 32'h000dff00,
    32'h000dffff, 32'h0d0000ff, 32'h0015ff00, 32'h0015ffff, 32'h150000ff, 32'h0022ff00,
    32'h0022ffff, 32'h220000ff, 32'h0037ff00, 32'h0037ffff, 32'h370000ff, 32'h0059ff00,
    32'h0059ffff, 32'h590000ff, 32'h0090ff00, 32'h0090ffff, 32'h900000ff, 32'h00e9ff00,
    32'h00e9ffff, 32'he90000ff, 32'h5a5ac864, 32'h0000c864, 32'h5a5a80c8, 32'h000080c8,
    32'h5a5affff, 32'h0000ffff, 32'h5a5a11ff, 32'h000011ff, 32'h5a5a0000, 32'h00000000,
    32'h5a5a0100, 32'h00000100, 32'h5a5a0001, 32'h00000001, 32'h5a5afb04, 32'h0000fb04,
    32'h00ffff07, 32'h00fffe01, 32'hff0002ff, 32'h00fffc03, 32'h00fffb02, 32'h00fffa07,
    32'h02f9fb01, 32'h00fdf802, 32'hff0005f7, 32'h00fff604, 32'h00faf604, 32'hff0001f4,
    32'h00fff300, 32'hff0005f2, 32'hf20005fb, 32'hff0007f0, 32'h03ecfe07, 32'hed0003fe,
    32'h00f4f401, 32'h01f6f103, 32'hec0003fa, 32'hef0105f6, 32'hf40005f0, 32'h06e6fd01,
    32'he91000f9, 32'hef0005f2, 32'h00e7f900, 32'hfa8701e9, 32'he40005fd, 32'he80004f4,
    32'h00eaf002, 32'he30002f4, 32'h00dff603, 32'hdc0006f8, 32'h00e0f204, 32'h00d8f805,
    32'h00d7f701, 32'h00d8f304, 32'h00cffb04, 32'h00ccfd03, 32'hd30006f2, 32'h23f7e4d5,
    32'hc90004f9, 32'h00c9f504, 32'h2ccaedcd, 32'hf7a11bc6, 32'h00bdf804, 32'hb73800fe,
    32'h00b2fd05, 32'hb10005f6, 32'h1fb5ead7, 32'h00aaf704, 32'hb8a929e2, 32'he6a556ed,
    32'h9b4406f6, 32'hba6621c4, 32'h64bee462, 32'hfda72d8e, 32'h0e8ff184, 32'h46dc8ed4,
    32'h85bb55b6, 32'h7c0001f6, 32'ha872637a, 32'h54af4dfa, 32'h7466fcb6, 32'h6d132cde,
    32'h3460be31, 32'he491c5b1, 32'h448a01f6, 32'he593253c, 32'hdaa0eee8, 32'h5927f107,
    32'h250001f4, 32'h1e0001f8, 32'h4b0d982e, 32'h9f09fd04, 32'h5401f805, 32'h00ffff07,
    32'h01fefc05, 32'h00fffb02, 32'h00fffc03, 32'hff0002ff, 32'h00fffe01, 32'hf90300ff,
    32'hf90507f9, 32'hf60705fc, 32'h03faf607, 32'h02fef544, 32'h04faf905, 32'hf60005f8,
    32'h02fdf703, 32'hff0001f4, 32'h00fff604, 32'hff0005f7, 32'h02f9fb01, 32'h00fffa07,
    32'hf80000fd, 32'h00f2ff04, 32'h05f0f000, 32'hfa8701e9, 32'h00f0f205, 32'he70002f8,
    32'hf40005f0, 32'h00e7f900, 32'h01f6f103, 32'h00f4f401, 32'h00e3fc03, 32'h00e6fc02,
    32'hf20005fb, 32'hff0007f1, 32'h00edfd06, 32'h03ecfe07, 32'hec0006f2, 32'h00eaf404,
    32'h00d2fb01, 32'he00006fc, 32'h00dcf404, 32'h00ccfd03, 32'hc90004f9, 32'h00eaf002,
    32'h00d8f805, 32'h00d8f304, 32'h00cffb04, 32'h00e1f907, 32'h00d0f705, 32'h00c8f907,
    32'h0ddffd07, 32'h00dff603, 32'hcd0004f0, 32'h2ccaedcd, 32'hb8a929e2, 32'hb73800fe,
    32'h70e7aae6, 32'h0096f100, 32'h668de7f4, 32'h960004f7, 32'ha90007f3, 32'h76fef8c9,
    32'h00b2fd05, 32'h980006f2, 32'h46dc8ed4, 32'h00bdf804, 32'h93e871c5, 32'h9b4406f6,
    32'hfda72d8e, 32'h85bb55b6, 32'h7466fcb6, 32'h6d132cde, 32'h54af4dfa, 32'h61f37de4,
    32'h7f7efa01, 32'h250001f4, 32'h024c5848, 32'h3e4fbb49, 32'h1fcb1971, 32'h3460be31,
    32'hdaa0eee8, 32'he593253c, 32'h210000f6, 32'h201e69fe, 32'h200007f5, 32'h406af405
  };

endpackage
