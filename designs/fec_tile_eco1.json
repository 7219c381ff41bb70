{
  "top": "fec_tile",
  "files": [
    "build/fec_tile_eco1/src/rtl/fec_pkg.sv",
    "build/fec_tile_eco1/src/rtl/reset_sync.sv",
    "build/fec_tile_eco1/src/rtl/sync_cell.sv",
    "build/fec_tile_eco1/src/rtl/rx_elastic.sv",
    "build/fec_tile_eco1/src/rtl/rx_align.sv",
    "build/fec_tile_eco1/src/rtl/rx_syndrome.sv",
    "build/fec_tile_eco1/src/rtl/tx_encoder.sv",
    "build/fec_tile_eco1/src/rtl/tx_fifo.sv",
    "build/fec_tile_eco1/src/rtl/tx_gearbox.sv",
    "build/fec_tile_eco1/src/rtl/fec_phy.sv",
    "build/fec_tile_eco1/src/rtl/clock_gate.sv",
    "build/fec_tile_eco1/src/rtl/sram_64x64.sv",
    "build/fec_tile_eco1/src/rtl/delay_buffer.sv",
    "build/fec_tile_eco1/src/rtl/gf_multiply.sv",
    "build/fec_tile_eco1/src/rtl/gf_multiply_constant.sv",
    "build/fec_tile_eco1/src/rtl/gf_square.sv",
    "build/fec_tile_eco1/src/rtl/gf_inverse.sv",
    "build/fec_tile_eco1/src/rtl/rs_berlekamp.sv",
    "build/fec_tile_eco1/src/rtl/rs_chien.sv",
    "build/fec_tile_eco1/src/rtl/rs_position.sv",
    "build/fec_tile_eco1/src/rtl/rs_root_select.sv",
    "build/fec_tile_eco1/src/rtl/rs_forney.sv",
    "build/fec_tile_eco1/src/rtl/rs_engine.sv",
    "build/fec_tile_eco1/src/rtl/syndrome_queue.sv",
    "build/fec_tile_eco1/src/rtl/patch.sv",
    "build/fec_tile_eco1/src/rtl/tx_path.sv",
    "build/fec_tile_eco1/src/rtl/reg_block.sv",
    "build/fec_tile_eco1/src/rtl/fec_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "tx_clk[0]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "tx_clk[1]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "tx_clk[2]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "tx_clk[3]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "tx_clk[4]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "tx_clk[5]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "tx_clk[6]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "tx_clk[7]",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec_tile_tb",
    "files": [
      "build/fec_tile_eco1/src/tb/fec_tb_pkg.sv",
      "build/fec_tile_eco1/src/tb/fec_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/codewords.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=traffic",
      "+test=traffic +seed=7",
      "+test=workload",
      "+test=sustained",
      "+test=burst",
      "+test=resets",
      "+test=reset_min",
      "+test=rx_cut",
      "+test=lock",
      "+test=offsets",
      "+test=transmit",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rs.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": [
        "tb/macros/fakeregfile_64x64.sv"
      ]
    },
    {
      "name": "fec_phy"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fec_tile/config.mk",
    "sdc": [
      "constraints/fec_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
