name,figure,value
care_area_decompressor,cell_area_um2,1.0931e+06
care_area_decompressor,core_area_um2,3.22859e+06
care_area_decompressor,die_area_um2,3.37127e+06
care_area_decompressor,hold_slack_ns,0.059892
care_area_decompressor,period_ns,7
care_area_decompressor,power_mw,37.4699
care_area_decompressor,setup_slack_ns,0.186146
care_area_decompressor,synth_cells,43698
care_area_decompressor,wire_length_um,3.67672e+06
