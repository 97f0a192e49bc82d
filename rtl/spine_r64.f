rtl/vrf_decode.sv
rtl/vrf_dispatch.sv
rtl/vrf_scoreboard.sv
rtl/vrf_tmma_context.sv
rtl/vrf_sequencer.sv
rtl/vrf_load_engine.sv
rtl/vrf_store_engine.sv
rtl/vrf_lane_control.sv
rtl/vrf_crossbar.sv
rtl/vrf_completion.sv
rtl/vrf_counters.sv
rtl/vrf_reset_control.sv
rtl/vrf_axi_regs.sv
rtl/vrf_spine.sv
rtl/dittany_vrf_r64.sv
