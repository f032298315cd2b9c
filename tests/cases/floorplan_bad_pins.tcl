# ---------------------------------------------------------------------------
# floorplan_bad_pins.tcl : pin files that break the pin order and sides
# ---------------------------------------------------------------------------
# Each change moves one pin off the place that the plan gives it.
set check_level     illite_ioc
set check_database  none
set expected_misses {pins:slice_fabric pins:fabric_north pins:slice_scan pins:fabric_chains pins:top_chains pins:edges}

#                level       pin                 field     value
set pin_changes {ioc_slice   fwd_data[10]        layer     M3
                 ioc_fabric  skt2_wr_data[100]   position  1.000
                 ioc_slice   scan_en             position  60.000
                 ioc_fabric  scan_out[6]         edge      west
                 illite_ioc  scan_in[20]         edge      west
                 illite_ioc  dma_data[3]         edge      west}
