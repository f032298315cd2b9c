# ---------------------------------------------------------------------------
# hold_buffers_none.tcl : slice allowed no hold buffer area at all
# ---------------------------------------------------------------------------
set case_level  ioc_slice
set case_check  hold_buffers
set case_target hold_buffer_area

set limit(hold_buffer_area) 0.0
