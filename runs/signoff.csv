name,figure,value
mcr_slice,bench_slice_gbps,435.2
mcr_slice,bench_slice_spill_gbps,248.6
mcr_slice,cell_area_um2,5323.1
mcr_slice,core_area_um2,24543.4
mcr_slice,die_area_um2,25260.5
mcr_slice,excepted_endpoints,28
mcr_slice,exceptions,9
mcr_slice,hold_slack_ns,0.009259
mcr_slice,max_delays_ns,1.176
mcr_slice,period_ns,1.176
mcr_slice,power_mw,64.0374
mcr_slice,setup_slack_ns,0.157543
mcr_slice,synth_cells,29560
mcr_slice,timed_endpoints,70801
mcr_slice,wire_length_um,327817
mcr_top,bench_slice_gbps,435.2
mcr_top,bench_slice_spill_gbps,248.6
mcr_top,cell_area_um2,4374.03
mcr_top,core_area_um2,296597
mcr_top,die_area_um2,299412
mcr_top,excepted_endpoints,2800
mcr_top,exceptions,21
mcr_top,hold_slack_ns,0.010066
mcr_top,max_delays_ns,1.176
mcr_top,period_ns,1.176
mcr_top,power_mw,532.273
mcr_top,setup_slack_ns,0.063075
mcr_top,synth_cells,11522
mcr_top,timed_endpoints,99808
mcr_top,wire_length_um,883212
mcr_top-idcode,bench_slice_gbps,435.2
mcr_top-idcode,bench_slice_spill_gbps,248.6
mcr_top-idcode,cell_area_um2,5232.34
mcr_top-idcode,core_area_um2,296597
mcr_top-idcode,die_area_um2,299412
mcr_top-idcode,excepted_endpoints,1750
mcr_top-idcode,exceptions,21
mcr_top-idcode,hold_slack_ns,0.005057
mcr_top-idcode,max_delays_ns,1.176
mcr_top-idcode,period_ns,1.176
mcr_top-idcode,power_mw,533.57
mcr_top-idcode,setup_slack_ns,0.039425
mcr_top-idcode,synth_cells,11344
mcr_top-idcode,timed_endpoints,99218
mcr_top-idcode,wire_length_um,902669
