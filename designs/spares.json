{
  "masters": {
    "inv": "INVx2_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "nand": "NAND2x1_ASAP7_75t_R",
    "nor": "NOR2x1_ASAP7_75t_R",
    "xor": "XOR2x1_ASAP7_75t_R",
    "xnor": "XNOR2x1_ASAP7_75t_R",
    "ao": "AO22x1_ASAP7_75t_R",
    "aoi": "AOI22x1_ASAP7_75t_R",
    "oai": "OAI22x1_ASAP7_75t_R",
    "ff": "SDFHx1_ASAP7_75t_R",
    "rff": "SDFHx1_ASAP7_75t_R",
    "tie": "TIELOx1_ASAP7_75t_R",
    "sync": "DFFHQNx1_ASAP7_75t_R"
  },
  "group": {
    "inv": 2,
    "buf": 2,
    "nand": 2,
    "nor": 2,
    "xor": 1,
    "xnor": 1,
    "ao": 1,
    "aoi": 1,
    "oai": 1
  },
  "reach_kinds": [
    "inv",
    "buf",
    "nand",
    "nor",
    "xor",
    "xnor",
    "ao",
    "aoi",
    "oai"
  ],
  "levels": {
    "tile": {
      "pitch_um": 30.0,
      "reach_um": 24.0,
      "groups": 30,
      "core_clock": "clk",
      "ring_clock": "ring_clk",
      "clusters": {
        "writeback": {
          "groups": 10,
          "pitch_um": 20.0,
          "extra": {
            "xor": 1,
            "xnor": 1,
            "nor": 1,
            "inv": 1
          },
          "flops": 2
        },
        "ring": {
          "groups": 1,
          "extra": {
            "rff": 2,
            "ao": 1,
            "nand": 1,
            "nor": 6
          },
          "syncs": [
            "c2r",
            "r2c"
          ]
        }
      }
    },
    "engine": {
      "pitch_um": 30.0,
      "reach_um": 24.0,
      "groups": 34,
      "core_clock": "clk_ref",
      "ring_clock": "ring_clk",
      "clusters": {
        "ring": {
          "groups": 1,
          "extra": {
            "rff": 2,
            "ao": 1,
            "nand": 1,
            "nor": 6,
            "ff": 1
          },
          "syncs": [
            "c2r",
            "r2c"
          ]
        }
      }
    }
  }
}
