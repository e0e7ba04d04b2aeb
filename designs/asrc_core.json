{
  "top": "asrc_core",
  "files": [
    "rtl/sync_cell.v", "rtl/reset_sync.v", "rtl/clock_mux.v", "rtl/clock_gate.v", "rtl/scan_out_gate.v",
    "rtl/bank_sram.v", "rtl/coef_sram.v", "rtl/txbuf_sram.v",
    "rtl/rx_port.v", "rtl/rx_crossing.v", "rtl/bank_writer.v", "rtl/step_divider.v", "rtl/ratio_tracker.v",
    "rtl/config_unit.v",
    "rtl/frame_timer.v", "rtl/init_sequencer.v", "rtl/read_scheduler.v", "rtl/bank_port.v", "rtl/read_crossbar.v",
    "rtl/coef_reader.v", "rtl/coef_interp.v", "rtl/mac_lane.v", "rtl/result_writer.v", "rtl/txbuf_port.v",
    "rtl/route_table.v", "rtl/tx_port.v", "rtl/engine.v",
    "rtl/asrc_core.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "rx0_bclk", "period_ns": 40.669, "target_ns": 40.669},
    {"port": "rx1_bclk", "period_ns": 40.669, "target_ns": 40.669},
    {"port": "rx2_bclk", "period_ns": 40.669, "target_ns": 40.669},
    {"port": "rx3_bclk", "period_ns": 40.669, "target_ns": 40.669},
    {"port": "rx4_bclk", "period_ns": 40.669, "target_ns": 40.669},
    {"port": "rx5_bclk", "period_ns": 40.669, "target_ns": 40.669}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "asrc_chip_tb",
    "files": ["rtl/asrc_chip.v", "tb/asrc_chip_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_core",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+case=workload", "+case=config", "+case=reset_core", "+case=soft_reset", "+case=stop_restart", "+case=skew",
                 "+case=gains", "+case=dense", "+case=dense_soft_reset", "+case=dense_stop_restart", "+case=dense_workload", "+case=test_mode"]
  },
  "spec": "doc/interface.rst",
  "model": "model/asrc_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/asrc_core.func.sdc"]},
  "goal": {"figure": "bench_max_compute_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Design and Implementation of a Real-Time Video and Graphics Scaler, section 4.3"]}
}
