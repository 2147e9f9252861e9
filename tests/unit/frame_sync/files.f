rtl/lane_input.sv
rtl/frame_sync.sv
tests/unit/frame_sync/frame_sync_tb.sv
