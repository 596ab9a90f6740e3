name,figure,value
nbis-137mhz-r21-reva,bench_abort_stream_end_ns,325701
nbis-137mhz-r21-reva,bench_abort_stream_start_ns,247885
nbis-137mhz-r21-reva,bench_ampwrite_stream_end_ns,105317
nbis-137mhz-r21-reva,bench_ampwrite_stream_start_ns,46002.1
nbis-137mhz-r21-reva,bench_busy_stream_end_ns,116862
nbis-137mhz-r21-reva,bench_busy_stream_start_ns,1118.1
nbis-137mhz-r21-reva,bench_cycles,35031
nbis-137mhz-r21-reva,bench_fixed_stream_end_ns,243669
nbis-137mhz-r21-reva,bench_fixed_stream_start_ns,972.4
nbis-137mhz-r21-reva,bench_leakage_stream_end_ns,107575
nbis-137mhz-r21-reva,bench_leakage_stream_start_ns,1081.7
nbis-137mhz-r21-reva,bench_midsymbol_stream_end_ns,86808.1
nbis-137mhz-r21-reva,bench_midsymbol_stream_start_ns,71896.7
nbis-137mhz-r21-reva,bench_notch_update_cycles,6
nbis-137mhz-r21-reva,bench_notched_samples_per_cycle,4
nbis-137mhz-r21-reva,bench_offgrid_stream_end_ns,378052
nbis-137mhz-r21-reva,bench_offgrid_stream_start_ns,91024.5
nbis-137mhz-r21-reva,bench_offsets_stream_end_ns,301664
nbis-137mhz-r21-reva,bench_offsets_stream_start_ns,24033.6
nbis-137mhz-r21-reva,bench_oneperiod_stream_end_ns,399029
nbis-137mhz-r21-reva,bench_oneperiod_stream_start_ns,382268
nbis-137mhz-r21-reva,bench_overrun_stream_end_ns,41785.7
nbis-137mhz-r21-reva,bench_overrun_stream_start_ns,972.4
nbis-137mhz-r21-reva,bench_owncontent_stream_end_ns,134132
nbis-137mhz-r21-reva,bench_owncontent_stream_start_ns,121071
nbis-137mhz-r21-reva,bench_peaks_stream_end_ns,218204
nbis-137mhz-r21-reva,bench_peaks_stream_start_ns,111711
nbis-137mhz-r21-reva,bench_residue_stream_end_ns,67687.6
nbis-137mhz-r21-reva,bench_residue_stream_start_ns,972.4
nbis-137mhz-r21-reva,bench_saturation_abort_gap_ns,13
nbis-137mhz-r21-reva,bench_saturation_fabric_reset_ns,233.4
nbis-137mhz-r21-reva,bench_saturation_irq_ns,222.4
nbis-137mhz-r21-reva,bench_saturation_status_ns,207.2
nbis-137mhz-r21-reva,bench_saturation_stream_end_ns,575346
nbis-137mhz-r21-reva,bench_saturation_stream_start_ns,329809
nbis-137mhz-r21-reva,bench_spectrum_cycles,10647
nbis-137mhz-r21-reva,bench_taps_per_cycle,1
nbis-137mhz-r21-reva,bench_update_stream_end_ns,19722.4
nbis-137mhz-r21-reva,bench_update_stream_start_ns,1110.8
nbis-137mhz-r21-reva,bench_workload_stream_end_ns,251791
nbis-137mhz-r21-reva,bench_workload_stream_start_ns,1183.7
nbis-137mhz-r21-reva,cell_area_um2,703076
nbis-137mhz-r21-reva,core_area_um2,2.24798e+06
nbis-137mhz-r21-reva,die_area_um2,2.3232e+06
nbis-137mhz-r21-reva,excepted_endpoints,11886
nbis-137mhz-r21-reva,exceptions,10
nbis-137mhz-r21-reva,hold_slack_ns,0.103459
nbis-137mhz-r21-reva,max_delays_ns,55.2971
nbis-137mhz-r21-reva,period_ns,7.2843
nbis-137mhz-r21-reva,power_mw,54.8054
nbis-137mhz-r21-reva,setup_slack_ns,0.401562
nbis-137mhz-r21-reva,synth_cells,38075
nbis-137mhz-r21-reva,timed_endpoints,27808
nbis-137mhz-r21-reva,wire_length_um,2.40619e+06
nbis-137mhz-r21-revb,bench_abort_stream_end_ns,325701
nbis-137mhz-r21-revb,bench_abort_stream_start_ns,247885
nbis-137mhz-r21-revb,bench_ampwrite_stream_end_ns,105317
nbis-137mhz-r21-revb,bench_ampwrite_stream_start_ns,46002.1
nbis-137mhz-r21-revb,bench_busy_stream_end_ns,116862
nbis-137mhz-r21-revb,bench_busy_stream_start_ns,1118.1
nbis-137mhz-r21-revb,bench_cycles,35031
nbis-137mhz-r21-revb,bench_fixed_stream_end_ns,243669
nbis-137mhz-r21-revb,bench_fixed_stream_start_ns,972.4
nbis-137mhz-r21-revb,bench_leakage_stream_end_ns,107575
nbis-137mhz-r21-revb,bench_leakage_stream_start_ns,1081.7
nbis-137mhz-r21-revb,bench_midsymbol_stream_end_ns,86808.1
nbis-137mhz-r21-revb,bench_midsymbol_stream_start_ns,71896.7
nbis-137mhz-r21-revb,bench_notch_update_cycles,6
nbis-137mhz-r21-revb,bench_notched_samples_per_cycle,4
nbis-137mhz-r21-revb,bench_offgrid_stream_end_ns,378052
nbis-137mhz-r21-revb,bench_offgrid_stream_start_ns,91024.5
nbis-137mhz-r21-revb,bench_offsets_stream_end_ns,301664
nbis-137mhz-r21-revb,bench_offsets_stream_start_ns,24033.6
nbis-137mhz-r21-revb,bench_oneperiod_stream_end_ns,399029
nbis-137mhz-r21-revb,bench_oneperiod_stream_start_ns,382268
nbis-137mhz-r21-revb,bench_overrun_stream_end_ns,41785.7
nbis-137mhz-r21-revb,bench_overrun_stream_start_ns,972.4
nbis-137mhz-r21-revb,bench_owncontent_stream_end_ns,134132
nbis-137mhz-r21-revb,bench_owncontent_stream_start_ns,121071
nbis-137mhz-r21-revb,bench_peaks_stream_end_ns,218204
nbis-137mhz-r21-revb,bench_peaks_stream_start_ns,111711
nbis-137mhz-r21-revb,bench_residue_stream_end_ns,67687.6
nbis-137mhz-r21-revb,bench_residue_stream_start_ns,972.4
nbis-137mhz-r21-revb,bench_saturation_abort_gap_ns,13
nbis-137mhz-r21-revb,bench_saturation_fabric_reset_ns,233.4
nbis-137mhz-r21-revb,bench_saturation_irq_ns,222.4
nbis-137mhz-r21-revb,bench_saturation_status_ns,207.2
nbis-137mhz-r21-revb,bench_saturation_stream_end_ns,575346
nbis-137mhz-r21-revb,bench_saturation_stream_start_ns,329809
nbis-137mhz-r21-revb,bench_spectrum_cycles,10647
nbis-137mhz-r21-revb,bench_taps_per_cycle,1
nbis-137mhz-r21-revb,bench_update_stream_end_ns,19722.4
nbis-137mhz-r21-revb,bench_update_stream_start_ns,1110.8
nbis-137mhz-r21-revb,bench_workload_stream_end_ns,251791
nbis-137mhz-r21-revb,bench_workload_stream_start_ns,1183.7
nbis-137mhz-r21-revb,cell_area_um2,702913
nbis-137mhz-r21-revb,core_area_um2,2.10934e+06
nbis-137mhz-r21-revb,die_area_um2,2.18349e+06
nbis-137mhz-r21-revb,excepted_endpoints,11882
nbis-137mhz-r21-revb,exceptions,10
nbis-137mhz-r21-revb,hold_slack_ns,0.096912
nbis-137mhz-r21-revb,max_delays_ns,55.2971
nbis-137mhz-r21-revb,period_ns,7.2843
nbis-137mhz-r21-revb,power_mw,55.4378
nbis-137mhz-r21-revb,setup_slack_ns,0.351614
nbis-137mhz-r21-revb,synth_cells,38075
nbis-137mhz-r21-revb,timed_endpoints,27806
nbis-137mhz-r21-revb,wire_length_um,2.3165e+06
nbis-137mhz-rated-bench,bench_abort_stream_end_ns,357949
nbis-137mhz-rated-bench,bench_abort_stream_start_ns,272356
nbis-137mhz-rated-bench,bench_ampwrite_stream_end_ns,66328.3
nbis-137mhz-rated-bench,bench_ampwrite_stream_start_ns,1085.6
nbis-137mhz-rated-bench,bench_busy_stream_end_ns,128477
nbis-137mhz-rated-bench,bench_busy_stream_start_ns,1165.7
nbis-137mhz-rated-bench,bench_cycles,34991
nbis-137mhz-rated-bench,bench_fixed_stream_end_ns,268038
nbis-137mhz-rated-bench,bench_fixed_stream_start_ns,1085.6
nbis-137mhz-rated-bench,bench_leakage_stream_end_ns,118326
nbis-137mhz-rated-bench,bench_leakage_stream_start_ns,1189.8
nbis-137mhz-rated-bench,bench_midsymbol_stream_end_ns,95139.5
nbis-137mhz-rated-bench,bench_midsymbol_stream_start_ns,78737.9
nbis-137mhz-rated-bench,bench_notch_update_cycles,6
nbis-137mhz-rated-bench,bench_notched_samples_per_cycle,4
nbis-137mhz-rated-bench,bench_offgrid_stream_end_ns,415179
nbis-137mhz-rated-bench,bench_offgrid_stream_start_ns,99465
nbis-137mhz-rated-bench,bench_offsets_stream_end_ns,331429
nbis-137mhz-rated-bench,bench_offsets_stream_start_ns,26051
nbis-137mhz-rated-bench,bench_oneperiod_stream_end_ns,437933
nbis-137mhz-rated-bench,bench_oneperiod_stream_start_ns,419496
nbis-137mhz-rated-bench,bench_overrun_stream_end_ns,45977.9
nbis-137mhz-rated-bench,bench_overrun_stream_start_ns,1085.6
nbis-137mhz-rated-bench,bench_owncontent_stream_end_ns,147161
nbis-137mhz-rated-bench,bench_owncontent_stream_start_ns,132795
nbis-137mhz-rated-bench,bench_peaks_stream_end_ns,239652
nbis-137mhz-rated-bench,bench_peaks_stream_start_ns,122516
nbis-137mhz-rated-bench,bench_residue_stream_end_ns,74468.5
nbis-137mhz-rated-bench,bench_residue_stream_start_ns,1085.6
nbis-137mhz-rated-bench,bench_saturation_abort_gap_ns,117.2
nbis-137mhz-rated-bench,bench_saturation_fabric_reset_ns,233.4
nbis-137mhz-rated-bench,bench_saturation_irq_ns,226.4
nbis-137mhz-rated-bench,bench_saturation_status_ns,212.4
nbis-137mhz-rated-bench,bench_saturation_stream_end_ns,632248
nbis-137mhz-rated-bench,bench_saturation_stream_start_ns,362170
nbis-137mhz-rated-bench,bench_spectrum_cycles,10651
nbis-137mhz-rated-bench,bench_taps_per_cycle,1
nbis-137mhz-rated-bench,bench_update_stream_end_ns,21621.4
nbis-137mhz-rated-bench,bench_update_stream_start_ns,1149.7
nbis-137mhz-rated-bench,bench_workload_stream_end_ns,276956
nbis-137mhz-rated-bench,bench_workload_stream_start_ns,1302
nbis-137mhz-reva,bench_abort_stream_end_ns,325701
nbis-137mhz-reva,bench_abort_stream_start_ns,247885
nbis-137mhz-reva,bench_ampwrite_stream_end_ns,60287
nbis-137mhz-reva,bench_ampwrite_stream_start_ns,972.4
nbis-137mhz-reva,bench_busy_stream_end_ns,116796
nbis-137mhz-reva,bench_busy_stream_start_ns,1052.5
nbis-137mhz-reva,bench_cycles,35031
nbis-137mhz-reva,bench_fixed_stream_end_ns,243669
nbis-137mhz-reva,bench_fixed_stream_start_ns,972.4
nbis-137mhz-reva,bench_leakage_stream_end_ns,107575
nbis-137mhz-reva,bench_leakage_stream_start_ns,1081.7
nbis-137mhz-reva,bench_midsymbol_stream_end_ns,86808.1
nbis-137mhz-reva,bench_midsymbol_stream_start_ns,71896.7
nbis-137mhz-reva,bench_notch_update_cycles,6
nbis-137mhz-reva,bench_notched_samples_per_cycle,4
nbis-137mhz-reva,bench_offgrid_stream_end_ns,378052
nbis-137mhz-reva,bench_offgrid_stream_start_ns,91024.5
nbis-137mhz-reva,bench_offsets_stream_end_ns,301599
nbis-137mhz-reva,bench_offsets_stream_start_ns,23968
nbis-137mhz-reva,bench_oneperiod_stream_end_ns,399029
nbis-137mhz-reva,bench_oneperiod_stream_start_ns,382268
nbis-137mhz-reva,bench_overrun_stream_end_ns,41785.7
nbis-137mhz-reva,bench_overrun_stream_start_ns,972.4
nbis-137mhz-reva,bench_owncontent_stream_end_ns,134067
nbis-137mhz-reva,bench_owncontent_stream_start_ns,121005
nbis-137mhz-reva,bench_peaks_stream_end_ns,218139
nbis-137mhz-reva,bench_peaks_stream_start_ns,111646
nbis-137mhz-reva,bench_residue_stream_end_ns,67687.6
nbis-137mhz-reva,bench_residue_stream_start_ns,972.4
nbis-137mhz-reva,bench_saturation_abort_gap_ns,13
nbis-137mhz-reva,bench_saturation_fabric_reset_ns,233.4
nbis-137mhz-reva,bench_saturation_irq_ns,222.4
nbis-137mhz-reva,bench_saturation_status_ns,207.2
nbis-137mhz-reva,bench_saturation_stream_end_ns,575346
nbis-137mhz-reva,bench_saturation_stream_start_ns,329809
nbis-137mhz-reva,bench_spectrum_cycles,10647
nbis-137mhz-reva,bench_taps_per_cycle,1
nbis-137mhz-reva,bench_update_stream_end_ns,19656.9
nbis-137mhz-reva,bench_update_stream_start_ns,1045.3
nbis-137mhz-reva,bench_workload_stream_end_ns,251791
nbis-137mhz-reva,bench_workload_stream_start_ns,1183.7
nbis-137mhz-reva,cell_area_um2,705196
nbis-137mhz-reva,core_area_um2,2.24798e+06
nbis-137mhz-reva,die_area_um2,2.3232e+06
nbis-137mhz-reva,excepted_endpoints,6528
nbis-137mhz-reva,exceptions,10
nbis-137mhz-reva,hold_slack_ns,0.095261
nbis-137mhz-reva,max_delays_ns,55.2971
nbis-137mhz-reva,period_ns,7.2843
nbis-137mhz-reva,power_mw,55.3957
nbis-137mhz-reva,setup_slack_ns,0.335437
nbis-137mhz-reva,synth_cells,38172
nbis-137mhz-reva,timed_endpoints,27808
nbis-137mhz-reva,wire_length_um,2.44614e+06
nbis-137mhz-revb,bench_abort_stream_end_ns,325701
nbis-137mhz-revb,bench_abort_stream_start_ns,247885
nbis-137mhz-revb,bench_ampwrite_stream_end_ns,60287
nbis-137mhz-revb,bench_ampwrite_stream_start_ns,972.4
nbis-137mhz-revb,bench_busy_stream_end_ns,116796
nbis-137mhz-revb,bench_busy_stream_start_ns,1052.5
nbis-137mhz-revb,bench_cycles,35031
nbis-137mhz-revb,bench_fixed_stream_end_ns,243669
nbis-137mhz-revb,bench_fixed_stream_start_ns,972.4
nbis-137mhz-revb,bench_leakage_stream_end_ns,107575
nbis-137mhz-revb,bench_leakage_stream_start_ns,1081.7
nbis-137mhz-revb,bench_midsymbol_stream_end_ns,86808.1
nbis-137mhz-revb,bench_midsymbol_stream_start_ns,71896.7
nbis-137mhz-revb,bench_notch_update_cycles,6
nbis-137mhz-revb,bench_notched_samples_per_cycle,4
nbis-137mhz-revb,bench_offgrid_stream_end_ns,378052
nbis-137mhz-revb,bench_offgrid_stream_start_ns,91024.5
nbis-137mhz-revb,bench_offsets_stream_end_ns,301599
nbis-137mhz-revb,bench_offsets_stream_start_ns,23968
nbis-137mhz-revb,bench_oneperiod_stream_end_ns,399029
nbis-137mhz-revb,bench_oneperiod_stream_start_ns,382268
nbis-137mhz-revb,bench_overrun_stream_end_ns,41785.7
nbis-137mhz-revb,bench_overrun_stream_start_ns,972.4
nbis-137mhz-revb,bench_owncontent_stream_end_ns,134067
nbis-137mhz-revb,bench_owncontent_stream_start_ns,121005
nbis-137mhz-revb,bench_peaks_stream_end_ns,218139
nbis-137mhz-revb,bench_peaks_stream_start_ns,111646
nbis-137mhz-revb,bench_residue_stream_end_ns,67687.6
nbis-137mhz-revb,bench_residue_stream_start_ns,972.4
nbis-137mhz-revb,bench_saturation_abort_gap_ns,13
nbis-137mhz-revb,bench_saturation_fabric_reset_ns,233.4
nbis-137mhz-revb,bench_saturation_irq_ns,222.4
nbis-137mhz-revb,bench_saturation_status_ns,207.2
nbis-137mhz-revb,bench_saturation_stream_end_ns,575346
nbis-137mhz-revb,bench_saturation_stream_start_ns,329809
nbis-137mhz-revb,bench_spectrum_cycles,10647
nbis-137mhz-revb,bench_taps_per_cycle,1
nbis-137mhz-revb,bench_update_stream_end_ns,19656.9
nbis-137mhz-revb,bench_update_stream_start_ns,1045.3
nbis-137mhz-revb,bench_workload_stream_end_ns,251791
nbis-137mhz-revb,bench_workload_stream_start_ns,1183.7
nbis-137mhz-revb,cell_area_um2,705161
nbis-137mhz-revb,core_area_um2,2.10934e+06
nbis-137mhz-revb,die_area_um2,2.18349e+06
nbis-137mhz-revb,excepted_endpoints,6528
nbis-137mhz-revb,exceptions,10
nbis-137mhz-revb,hold_slack_ns,0.086171
nbis-137mhz-revb,max_delays_ns,55.2971
nbis-137mhz-revb,period_ns,7.2843
nbis-137mhz-revb,power_mw,55.8055
nbis-137mhz-revb,setup_slack_ns,0.341642
nbis-137mhz-revb,synth_cells,38172
nbis-137mhz-revb,timed_endpoints,27808
nbis-137mhz-revb,wire_length_um,2.34587e+06
nbis-eco-reva,bench_abort_stream_end_ns,357949
nbis-eco-reva,bench_abort_stream_start_ns,272356
nbis-eco-reva,bench_ampwrite_stream_end_ns,66328.3
nbis-eco-reva,bench_ampwrite_stream_start_ns,1085.6
nbis-eco-reva,bench_busy_stream_end_ns,128477
nbis-eco-reva,bench_busy_stream_start_ns,1165.7
nbis-eco-reva,bench_cycles,34991
nbis-eco-reva,bench_fixed_stream_end_ns,268038
nbis-eco-reva,bench_fixed_stream_start_ns,1085.6
nbis-eco-reva,bench_leakage_stream_end_ns,118326
nbis-eco-reva,bench_leakage_stream_start_ns,1189.8
nbis-eco-reva,bench_midsymbol_stream_end_ns,95139.5
nbis-eco-reva,bench_midsymbol_stream_start_ns,78737.9
nbis-eco-reva,bench_notch_update_cycles,5
nbis-eco-reva,bench_notched_samples_per_cycle,4
nbis-eco-reva,bench_offgrid_stream_end_ns,415179
nbis-eco-reva,bench_offgrid_stream_start_ns,99465
nbis-eco-reva,bench_offsets_stream_end_ns,331429
nbis-eco-reva,bench_offsets_stream_start_ns,26051
nbis-eco-reva,bench_oneperiod_stream_end_ns,437933
nbis-eco-reva,bench_oneperiod_stream_start_ns,419496
nbis-eco-reva,bench_overrun_stream_end_ns,45977.9
nbis-eco-reva,bench_overrun_stream_start_ns,1085.6
nbis-eco-reva,bench_owncontent_stream_end_ns,147161
nbis-eco-reva,bench_owncontent_stream_start_ns,132795
nbis-eco-reva,bench_peaks_stream_end_ns,239652
nbis-eco-reva,bench_peaks_stream_start_ns,122516
nbis-eco-reva,bench_residue_stream_end_ns,74468.5
nbis-eco-reva,bench_residue_stream_start_ns,1085.6
nbis-eco-reva,bench_saturation_abort_gap_ns,117.2
nbis-eco-reva,bench_saturation_fabric_reset_ns,233.4
nbis-eco-reva,bench_saturation_irq_ns,226.4
nbis-eco-reva,bench_saturation_status_ns,212.4
nbis-eco-reva,bench_saturation_stream_end_ns,632248
nbis-eco-reva,bench_saturation_stream_start_ns,362170
nbis-eco-reva,bench_spectrum_cycles,10651
nbis-eco-reva,bench_taps_per_cycle,1
nbis-eco-reva,bench_update_stream_end_ns,21621.4
nbis-eco-reva,bench_update_stream_start_ns,1149.7
nbis-eco-reva,bench_workload_stream_end_ns,276956
nbis-eco-reva,bench_workload_stream_start_ns,1302
nbis-eco-reva,cell_area_um2,693255
nbis-eco-reva,core_area_um2,2.24798e+06
nbis-eco-reva,die_area_um2,2.3232e+06
nbis-eco-reva,excepted_endpoints,5578
nbis-eco-reva,exceptions,10
nbis-eco-reva,hold_slack_ns,0.085504
nbis-eco-reva,max_delays_ns,48.0128
nbis-eco-reva,period_ns,8.0128
nbis-eco-reva,power_mw,58.0508
nbis-eco-reva,setup_slack_ns,0.548552
nbis-eco-reva,synth_cells,40471
nbis-eco-reva,timed_endpoints,24200
nbis-eco-reva,wire_length_um,2.46643e+06
nbis-eco-revb,bench_abort_stream_end_ns,357949
nbis-eco-revb,bench_abort_stream_start_ns,272356
nbis-eco-revb,bench_ampwrite_stream_end_ns,66328.3
nbis-eco-revb,bench_ampwrite_stream_start_ns,1085.6
nbis-eco-revb,bench_busy_stream_end_ns,128477
nbis-eco-revb,bench_busy_stream_start_ns,1165.7
nbis-eco-revb,bench_cycles,34991
nbis-eco-revb,bench_fixed_stream_end_ns,268038
nbis-eco-revb,bench_fixed_stream_start_ns,1085.6
nbis-eco-revb,bench_leakage_stream_end_ns,118326
nbis-eco-revb,bench_leakage_stream_start_ns,1189.8
nbis-eco-revb,bench_midsymbol_stream_end_ns,95139.5
nbis-eco-revb,bench_midsymbol_stream_start_ns,78737.9
nbis-eco-revb,bench_notch_update_cycles,5
nbis-eco-revb,bench_notched_samples_per_cycle,4
nbis-eco-revb,bench_offgrid_stream_end_ns,415179
nbis-eco-revb,bench_offgrid_stream_start_ns,99465
nbis-eco-revb,bench_offsets_stream_end_ns,331429
nbis-eco-revb,bench_offsets_stream_start_ns,26051
nbis-eco-revb,bench_oneperiod_stream_end_ns,437933
nbis-eco-revb,bench_oneperiod_stream_start_ns,419496
nbis-eco-revb,bench_overrun_stream_end_ns,45977.9
nbis-eco-revb,bench_overrun_stream_start_ns,1085.6
nbis-eco-revb,bench_owncontent_stream_end_ns,147161
nbis-eco-revb,bench_owncontent_stream_start_ns,132795
nbis-eco-revb,bench_peaks_stream_end_ns,239652
nbis-eco-revb,bench_peaks_stream_start_ns,122516
nbis-eco-revb,bench_residue_stream_end_ns,74468.5
nbis-eco-revb,bench_residue_stream_start_ns,1085.6
nbis-eco-revb,bench_saturation_abort_gap_ns,117.2
nbis-eco-revb,bench_saturation_fabric_reset_ns,233.4
nbis-eco-revb,bench_saturation_irq_ns,226.4
nbis-eco-revb,bench_saturation_status_ns,212.4
nbis-eco-revb,bench_saturation_stream_end_ns,632248
nbis-eco-revb,bench_saturation_stream_start_ns,362170
nbis-eco-revb,bench_spectrum_cycles,10651
nbis-eco-revb,bench_taps_per_cycle,1
nbis-eco-revb,bench_update_stream_end_ns,21621.4
nbis-eco-revb,bench_update_stream_start_ns,1149.7
nbis-eco-revb,bench_workload_stream_end_ns,276956
nbis-eco-revb,bench_workload_stream_start_ns,1302
nbis-eco-revb,cell_area_um2,694180
nbis-eco-revb,core_area_um2,2.10934e+06
nbis-eco-revb,die_area_um2,2.18349e+06
nbis-eco-revb,excepted_endpoints,5582
nbis-eco-revb,exceptions,10
nbis-eco-revb,hold_slack_ns,0.069106
nbis-eco-revb,max_delays_ns,48.0128
nbis-eco-revb,period_ns,8.0128
nbis-eco-revb,power_mw,58.2071
nbis-eco-revb,setup_slack_ns,0.678548
nbis-eco-revb,synth_cells,40471
nbis-eco-revb,timed_endpoints,24202
nbis-eco-revb,wire_length_um,2.36647e+06
nbis-r12-reva,bench_abort_stream_end_ns,357949
nbis-r12-reva,bench_abort_stream_start_ns,272356
nbis-r12-reva,bench_ampwrite_stream_end_ns,66328.3
nbis-r12-reva,bench_ampwrite_stream_start_ns,1085.6
nbis-r12-reva,bench_busy_stream_end_ns,128477
nbis-r12-reva,bench_busy_stream_start_ns,1165.7
nbis-r12-reva,bench_cycles,34991
nbis-r12-reva,bench_fixed_stream_end_ns,268038
nbis-r12-reva,bench_fixed_stream_start_ns,1085.6
nbis-r12-reva,bench_leakage_stream_end_ns,118326
nbis-r12-reva,bench_leakage_stream_start_ns,1189.8
nbis-r12-reva,bench_midsymbol_stream_end_ns,95139.5
nbis-r12-reva,bench_midsymbol_stream_start_ns,78737.9
nbis-r12-reva,bench_notch_update_cycles,5
nbis-r12-reva,bench_notched_samples_per_cycle,4
nbis-r12-reva,bench_offgrid_stream_end_ns,415179
nbis-r12-reva,bench_offgrid_stream_start_ns,99465
nbis-r12-reva,bench_offsets_stream_end_ns,331429
nbis-r12-reva,bench_offsets_stream_start_ns,26051
nbis-r12-reva,bench_oneperiod_stream_end_ns,437933
nbis-r12-reva,bench_oneperiod_stream_start_ns,419496
nbis-r12-reva,bench_overrun_stream_end_ns,45977.9
nbis-r12-reva,bench_overrun_stream_start_ns,1085.6
nbis-r12-reva,bench_owncontent_stream_end_ns,147161
nbis-r12-reva,bench_owncontent_stream_start_ns,132795
nbis-r12-reva,bench_peaks_stream_end_ns,239652
nbis-r12-reva,bench_peaks_stream_start_ns,122516
nbis-r12-reva,bench_residue_stream_end_ns,74468.5
nbis-r12-reva,bench_residue_stream_start_ns,1085.6
nbis-r12-reva,bench_saturation_abort_gap_ns,117.2
nbis-r12-reva,bench_saturation_fabric_reset_ns,233.4
nbis-r12-reva,bench_saturation_irq_ns,226.4
nbis-r12-reva,bench_saturation_status_ns,212.4
nbis-r12-reva,bench_saturation_stream_end_ns,632248
nbis-r12-reva,bench_saturation_stream_start_ns,362170
nbis-r12-reva,bench_spectrum_cycles,10651
nbis-r12-reva,bench_taps_per_cycle,1
nbis-r12-reva,bench_update_stream_end_ns,21621.4
nbis-r12-reva,bench_update_stream_start_ns,1149.7
nbis-r12-reva,bench_workload_stream_end_ns,276956
nbis-r12-reva,bench_workload_stream_start_ns,1302
nbis-r12-reva,cell_area_um2,680202
nbis-r12-reva,core_area_um2,2.24798e+06
nbis-r12-reva,die_area_um2,2.3232e+06
nbis-r12-reva,excepted_endpoints,5582
nbis-r12-reva,exceptions,10
nbis-r12-reva,hold_slack_ns,0.068756
nbis-r12-reva,max_delays_ns,48.0128
nbis-r12-reva,period_ns,8.0128
nbis-r12-reva,power_mw,58.3375
nbis-r12-reva,setup_slack_ns,0.389321
nbis-r12-reva,synth_cells,40471
nbis-r12-reva,timed_endpoints,24202
nbis-r12-reva,wire_length_um,2.43854e+06
nbis-r12-revb,bench_abort_stream_end_ns,357949
nbis-r12-revb,bench_abort_stream_start_ns,272356
nbis-r12-revb,bench_ampwrite_stream_end_ns,66328.3
nbis-r12-revb,bench_ampwrite_stream_start_ns,1085.6
nbis-r12-revb,bench_busy_stream_end_ns,128477
nbis-r12-revb,bench_busy_stream_start_ns,1165.7
nbis-r12-revb,bench_cycles,34991
nbis-r12-revb,bench_fixed_stream_end_ns,268038
nbis-r12-revb,bench_fixed_stream_start_ns,1085.6
nbis-r12-revb,bench_leakage_stream_end_ns,118326
nbis-r12-revb,bench_leakage_stream_start_ns,1189.8
nbis-r12-revb,bench_midsymbol_stream_end_ns,95139.5
nbis-r12-revb,bench_midsymbol_stream_start_ns,78737.9
nbis-r12-revb,bench_notch_update_cycles,5
nbis-r12-revb,bench_notched_samples_per_cycle,4
nbis-r12-revb,bench_offgrid_stream_end_ns,415179
nbis-r12-revb,bench_offgrid_stream_start_ns,99465
nbis-r12-revb,bench_offsets_stream_end_ns,331429
nbis-r12-revb,bench_offsets_stream_start_ns,26051
nbis-r12-revb,bench_oneperiod_stream_end_ns,437933
nbis-r12-revb,bench_oneperiod_stream_start_ns,419496
nbis-r12-revb,bench_overrun_stream_end_ns,45977.9
nbis-r12-revb,bench_overrun_stream_start_ns,1085.6
nbis-r12-revb,bench_owncontent_stream_end_ns,147161
nbis-r12-revb,bench_owncontent_stream_start_ns,132795
nbis-r12-revb,bench_peaks_stream_end_ns,239652
nbis-r12-revb,bench_peaks_stream_start_ns,122516
nbis-r12-revb,bench_residue_stream_end_ns,74468.5
nbis-r12-revb,bench_residue_stream_start_ns,1085.6
nbis-r12-revb,bench_saturation_abort_gap_ns,117.2
nbis-r12-revb,bench_saturation_fabric_reset_ns,233.4
nbis-r12-revb,bench_saturation_irq_ns,226.4
nbis-r12-revb,bench_saturation_status_ns,212.4
nbis-r12-revb,bench_saturation_stream_end_ns,632248
nbis-r12-revb,bench_saturation_stream_start_ns,362170
nbis-r12-revb,bench_spectrum_cycles,10651
nbis-r12-revb,bench_taps_per_cycle,1
nbis-r12-revb,bench_update_stream_end_ns,21621.4
nbis-r12-revb,bench_update_stream_start_ns,1149.7
nbis-r12-revb,bench_workload_stream_end_ns,276956
nbis-r12-revb,bench_workload_stream_start_ns,1302
nbis-r12-revb,cell_area_um2,675869
nbis-r12-revb,core_area_um2,2.10934e+06
nbis-r12-revb,die_area_um2,2.18349e+06
nbis-r12-revb,excepted_endpoints,5578
nbis-r12-revb,exceptions,10
nbis-r12-revb,hold_slack_ns,0.096693
nbis-r12-revb,max_delays_ns,48.0128
nbis-r12-revb,period_ns,8.0128
nbis-r12-revb,power_mw,57.6315
nbis-r12-revb,setup_slack_ns,0.304278
nbis-r12-revb,synth_cells,40471
nbis-r12-revb,timed_endpoints,24200
nbis-r12-revb,wire_length_um,2.34238e+06
nbis-r13-reva,bench_abort_stream_end_ns,357949
nbis-r13-reva,bench_abort_stream_start_ns,272356
nbis-r13-reva,bench_ampwrite_stream_end_ns,66328.3
nbis-r13-reva,bench_ampwrite_stream_start_ns,1085.6
nbis-r13-reva,bench_busy_stream_end_ns,128477
nbis-r13-reva,bench_busy_stream_start_ns,1165.7
nbis-r13-reva,bench_cycles,34991
nbis-r13-reva,bench_fixed_stream_end_ns,268038
nbis-r13-reva,bench_fixed_stream_start_ns,1085.6
nbis-r13-reva,bench_leakage_stream_end_ns,118326
nbis-r13-reva,bench_leakage_stream_start_ns,1189.8
nbis-r13-reva,bench_midsymbol_stream_end_ns,95139.5
nbis-r13-reva,bench_midsymbol_stream_start_ns,78737.9
nbis-r13-reva,bench_notch_update_cycles,5
nbis-r13-reva,bench_notched_samples_per_cycle,4
nbis-r13-reva,bench_offgrid_stream_end_ns,415179
nbis-r13-reva,bench_offgrid_stream_start_ns,99465
nbis-r13-reva,bench_offsets_stream_end_ns,331429
nbis-r13-reva,bench_offsets_stream_start_ns,26051
nbis-r13-reva,bench_oneperiod_stream_end_ns,437933
nbis-r13-reva,bench_oneperiod_stream_start_ns,419496
nbis-r13-reva,bench_overrun_stream_end_ns,45977.9
nbis-r13-reva,bench_overrun_stream_start_ns,1085.6
nbis-r13-reva,bench_owncontent_stream_end_ns,147161
nbis-r13-reva,bench_owncontent_stream_start_ns,132795
nbis-r13-reva,bench_peaks_stream_end_ns,239652
nbis-r13-reva,bench_peaks_stream_start_ns,122516
nbis-r13-reva,bench_residue_stream_end_ns,74468.5
nbis-r13-reva,bench_residue_stream_start_ns,1085.6
nbis-r13-reva,bench_saturation_abort_gap_ns,117.2
nbis-r13-reva,bench_saturation_fabric_reset_ns,233.4
nbis-r13-reva,bench_saturation_irq_ns,226.4
nbis-r13-reva,bench_saturation_status_ns,212.4
nbis-r13-reva,bench_saturation_stream_end_ns,632248
nbis-r13-reva,bench_saturation_stream_start_ns,362170
nbis-r13-reva,bench_spectrum_cycles,10651
nbis-r13-reva,bench_taps_per_cycle,1
nbis-r13-reva,bench_update_stream_end_ns,21621.4
nbis-r13-reva,bench_update_stream_start_ns,1149.7
nbis-r13-reva,bench_workload_stream_end_ns,276956
nbis-r13-reva,bench_workload_stream_start_ns,1302
nbis-r13-reva,cell_area_um2,680202
nbis-r13-reva,core_area_um2,2.24798e+06
nbis-r13-reva,die_area_um2,2.3232e+06
nbis-r13-reva,excepted_endpoints,5582
nbis-r13-reva,exceptions,10
nbis-r13-reva,hold_slack_ns,0.068756
nbis-r13-reva,max_delays_ns,48.0128
nbis-r13-reva,period_ns,8.0128
nbis-r13-reva,power_mw,58.3377
nbis-r13-reva,setup_slack_ns,0.389321
nbis-r13-reva,synth_cells,40476
nbis-r13-reva,timed_endpoints,24202
nbis-r13-reva,wire_length_um,2.43888e+06
nbis-r13-revb,bench_abort_stream_end_ns,357949
nbis-r13-revb,bench_abort_stream_start_ns,272356
nbis-r13-revb,bench_ampwrite_stream_end_ns,66328.3
nbis-r13-revb,bench_ampwrite_stream_start_ns,1085.6
nbis-r13-revb,bench_busy_stream_end_ns,128477
nbis-r13-revb,bench_busy_stream_start_ns,1165.7
nbis-r13-revb,bench_cycles,34991
nbis-r13-revb,bench_fixed_stream_end_ns,268038
nbis-r13-revb,bench_fixed_stream_start_ns,1085.6
nbis-r13-revb,bench_leakage_stream_end_ns,118326
nbis-r13-revb,bench_leakage_stream_start_ns,1189.8
nbis-r13-revb,bench_midsymbol_stream_end_ns,95139.5
nbis-r13-revb,bench_midsymbol_stream_start_ns,78737.9
nbis-r13-revb,bench_notch_update_cycles,5
nbis-r13-revb,bench_notched_samples_per_cycle,4
nbis-r13-revb,bench_offgrid_stream_end_ns,415179
nbis-r13-revb,bench_offgrid_stream_start_ns,99465
nbis-r13-revb,bench_offsets_stream_end_ns,331429
nbis-r13-revb,bench_offsets_stream_start_ns,26051
nbis-r13-revb,bench_oneperiod_stream_end_ns,437933
nbis-r13-revb,bench_oneperiod_stream_start_ns,419496
nbis-r13-revb,bench_overrun_stream_end_ns,45977.9
nbis-r13-revb,bench_overrun_stream_start_ns,1085.6
nbis-r13-revb,bench_owncontent_stream_end_ns,147161
nbis-r13-revb,bench_owncontent_stream_start_ns,132795
nbis-r13-revb,bench_peaks_stream_end_ns,239652
nbis-r13-revb,bench_peaks_stream_start_ns,122516
nbis-r13-revb,bench_residue_stream_end_ns,74468.5
nbis-r13-revb,bench_residue_stream_start_ns,1085.6
nbis-r13-revb,bench_saturation_abort_gap_ns,117.2
nbis-r13-revb,bench_saturation_fabric_reset_ns,233.4
nbis-r13-revb,bench_saturation_irq_ns,226.4
nbis-r13-revb,bench_saturation_status_ns,212.4
nbis-r13-revb,bench_saturation_stream_end_ns,632248
nbis-r13-revb,bench_saturation_stream_start_ns,362170
nbis-r13-revb,bench_spectrum_cycles,10651
nbis-r13-revb,bench_taps_per_cycle,1
nbis-r13-revb,bench_update_stream_end_ns,21621.4
nbis-r13-revb,bench_update_stream_start_ns,1149.7
nbis-r13-revb,bench_workload_stream_end_ns,276956
nbis-r13-revb,bench_workload_stream_start_ns,1302
nbis-r13-revb,cell_area_um2,675869
nbis-r13-revb,core_area_um2,2.10934e+06
nbis-r13-revb,die_area_um2,2.18349e+06
nbis-r13-revb,excepted_endpoints,5578
nbis-r13-revb,exceptions,10
nbis-r13-revb,hold_slack_ns,0.096763
nbis-r13-revb,max_delays_ns,48.0128
nbis-r13-revb,period_ns,8.0128
nbis-r13-revb,power_mw,57.632
nbis-r13-revb,setup_slack_ns,0.304278
nbis-r13-revb,synth_cells,40476
nbis-r13-revb,timed_endpoints,24200
nbis-r13-revb,wire_length_um,2.34292e+06
nbis-r14-reva,bench_abort_stream_end_ns,357949
nbis-r14-reva,bench_abort_stream_start_ns,272356
nbis-r14-reva,bench_ampwrite_stream_end_ns,66328.3
nbis-r14-reva,bench_ampwrite_stream_start_ns,1085.6
nbis-r14-reva,bench_busy_stream_end_ns,128477
nbis-r14-reva,bench_busy_stream_start_ns,1165.7
nbis-r14-reva,bench_cycles,34991
nbis-r14-reva,bench_fixed_stream_end_ns,268038
nbis-r14-reva,bench_fixed_stream_start_ns,1085.6
nbis-r14-reva,bench_leakage_stream_end_ns,118326
nbis-r14-reva,bench_leakage_stream_start_ns,1189.8
nbis-r14-reva,bench_midsymbol_stream_end_ns,95139.5
nbis-r14-reva,bench_midsymbol_stream_start_ns,78737.9
nbis-r14-reva,bench_notch_update_cycles,5
nbis-r14-reva,bench_notched_samples_per_cycle,4
nbis-r14-reva,bench_offgrid_stream_end_ns,415179
nbis-r14-reva,bench_offgrid_stream_start_ns,99465
nbis-r14-reva,bench_offsets_stream_end_ns,331429
nbis-r14-reva,bench_offsets_stream_start_ns,26051
nbis-r14-reva,bench_oneperiod_stream_end_ns,437933
nbis-r14-reva,bench_oneperiod_stream_start_ns,419496
nbis-r14-reva,bench_overrun_stream_end_ns,45977.9
nbis-r14-reva,bench_overrun_stream_start_ns,1085.6
nbis-r14-reva,bench_owncontent_stream_end_ns,147161
nbis-r14-reva,bench_owncontent_stream_start_ns,132795
nbis-r14-reva,bench_peaks_stream_end_ns,239652
nbis-r14-reva,bench_peaks_stream_start_ns,122516
nbis-r14-reva,bench_residue_stream_end_ns,74468.5
nbis-r14-reva,bench_residue_stream_start_ns,1085.6
nbis-r14-reva,bench_saturation_abort_gap_ns,117.2
nbis-r14-reva,bench_saturation_fabric_reset_ns,233.4
nbis-r14-reva,bench_saturation_irq_ns,226.4
nbis-r14-reva,bench_saturation_status_ns,212.4
nbis-r14-reva,bench_saturation_stream_end_ns,632248
nbis-r14-reva,bench_saturation_stream_start_ns,362170
nbis-r14-reva,bench_spectrum_cycles,10651
nbis-r14-reva,bench_taps_per_cycle,1
nbis-r14-reva,bench_update_stream_end_ns,21621.4
nbis-r14-reva,bench_update_stream_start_ns,1149.7
nbis-r14-reva,bench_workload_stream_end_ns,276956
nbis-r14-reva,bench_workload_stream_start_ns,1302
nbis-r14-reva,cell_area_um2,661851
nbis-r14-reva,core_area_um2,2.24798e+06
nbis-r14-reva,die_area_um2,2.3232e+06
nbis-r14-reva,excepted_endpoints,5358
nbis-r14-reva,exceptions,10
nbis-r14-reva,hold_slack_ns,0.092052
nbis-r14-reva,max_delays_ns,48.0128
nbis-r14-reva,period_ns,8.0128
nbis-r14-reva,power_mw,48.7214
nbis-r14-reva,setup_slack_ns,0.27871
nbis-r14-reva,synth_cells,37155
nbis-r14-reva,timed_endpoints,24286
nbis-r14-reva,wire_length_um,2.43728e+06
nbis-r14-revb,bench_abort_stream_end_ns,357949
nbis-r14-revb,bench_abort_stream_start_ns,272356
nbis-r14-revb,bench_ampwrite_stream_end_ns,66328.3
nbis-r14-revb,bench_ampwrite_stream_start_ns,1085.6
nbis-r14-revb,bench_busy_stream_end_ns,128477
nbis-r14-revb,bench_busy_stream_start_ns,1165.7
nbis-r14-revb,bench_cycles,34991
nbis-r14-revb,bench_fixed_stream_end_ns,268038
nbis-r14-revb,bench_fixed_stream_start_ns,1085.6
nbis-r14-revb,bench_leakage_stream_end_ns,118326
nbis-r14-revb,bench_leakage_stream_start_ns,1189.8
nbis-r14-revb,bench_midsymbol_stream_end_ns,95139.5
nbis-r14-revb,bench_midsymbol_stream_start_ns,78737.9
nbis-r14-revb,bench_notch_update_cycles,5
nbis-r14-revb,bench_notched_samples_per_cycle,4
nbis-r14-revb,bench_offgrid_stream_end_ns,415179
nbis-r14-revb,bench_offgrid_stream_start_ns,99465
nbis-r14-revb,bench_offsets_stream_end_ns,331429
nbis-r14-revb,bench_offsets_stream_start_ns,26051
nbis-r14-revb,bench_oneperiod_stream_end_ns,437933
nbis-r14-revb,bench_oneperiod_stream_start_ns,419496
nbis-r14-revb,bench_overrun_stream_end_ns,45977.9
nbis-r14-revb,bench_overrun_stream_start_ns,1085.6
nbis-r14-revb,bench_owncontent_stream_end_ns,147161
nbis-r14-revb,bench_owncontent_stream_start_ns,132795
nbis-r14-revb,bench_peaks_stream_end_ns,239652
nbis-r14-revb,bench_peaks_stream_start_ns,122516
nbis-r14-revb,bench_residue_stream_end_ns,74468.5
nbis-r14-revb,bench_residue_stream_start_ns,1085.6
nbis-r14-revb,bench_saturation_abort_gap_ns,117.2
nbis-r14-revb,bench_saturation_fabric_reset_ns,233.4
nbis-r14-revb,bench_saturation_irq_ns,226.4
nbis-r14-revb,bench_saturation_status_ns,212.4
nbis-r14-revb,bench_saturation_stream_end_ns,632248
nbis-r14-revb,bench_saturation_stream_start_ns,362170
nbis-r14-revb,bench_spectrum_cycles,10651
nbis-r14-revb,bench_taps_per_cycle,1
nbis-r14-revb,bench_update_stream_end_ns,21621.4
nbis-r14-revb,bench_update_stream_start_ns,1149.7
nbis-r14-revb,bench_workload_stream_end_ns,276956
nbis-r14-revb,bench_workload_stream_start_ns,1302
nbis-r14-revb,cell_area_um2,658992
nbis-r14-revb,core_area_um2,2.10934e+06
nbis-r14-revb,die_area_um2,2.18349e+06
nbis-r14-revb,excepted_endpoints,5354
nbis-r14-revb,exceptions,10
nbis-r14-revb,hold_slack_ns,0.091294
nbis-r14-revb,max_delays_ns,48.0128
nbis-r14-revb,period_ns,8.0128
nbis-r14-revb,power_mw,48.2314
nbis-r14-revb,setup_slack_ns,0.373084
nbis-r14-revb,synth_cells,37155
nbis-r14-revb,timed_endpoints,24284
nbis-r14-revb,wire_length_um,2.29887e+06
nbis-r15-reva,bench_abort_stream_end_ns,357949
nbis-r15-reva,bench_abort_stream_start_ns,272356
nbis-r15-reva,bench_ampwrite_stream_end_ns,66328.3
nbis-r15-reva,bench_ampwrite_stream_start_ns,1085.6
nbis-r15-reva,bench_busy_stream_end_ns,128477
nbis-r15-reva,bench_busy_stream_start_ns,1165.7
nbis-r15-reva,bench_cycles,34991
nbis-r15-reva,bench_fixed_stream_end_ns,268038
nbis-r15-reva,bench_fixed_stream_start_ns,1085.6
nbis-r15-reva,bench_leakage_stream_end_ns,118326
nbis-r15-reva,bench_leakage_stream_start_ns,1189.8
nbis-r15-reva,bench_midsymbol_stream_end_ns,95139.5
nbis-r15-reva,bench_midsymbol_stream_start_ns,78737.9
nbis-r15-reva,bench_notch_update_cycles,5
nbis-r15-reva,bench_notched_samples_per_cycle,4
nbis-r15-reva,bench_offgrid_stream_end_ns,415179
nbis-r15-reva,bench_offgrid_stream_start_ns,99465
nbis-r15-reva,bench_offsets_stream_end_ns,331429
nbis-r15-reva,bench_offsets_stream_start_ns,26051
nbis-r15-reva,bench_oneperiod_stream_end_ns,437933
nbis-r15-reva,bench_oneperiod_stream_start_ns,419496
nbis-r15-reva,bench_overrun_stream_end_ns,45977.9
nbis-r15-reva,bench_overrun_stream_start_ns,1085.6
nbis-r15-reva,bench_owncontent_stream_end_ns,147161
nbis-r15-reva,bench_owncontent_stream_start_ns,132795
nbis-r15-reva,bench_peaks_stream_end_ns,239652
nbis-r15-reva,bench_peaks_stream_start_ns,122516
nbis-r15-reva,bench_residue_stream_end_ns,74468.5
nbis-r15-reva,bench_residue_stream_start_ns,1085.6
nbis-r15-reva,bench_saturation_abort_gap_ns,117.2
nbis-r15-reva,bench_saturation_fabric_reset_ns,233.4
nbis-r15-reva,bench_saturation_irq_ns,226.4
nbis-r15-reva,bench_saturation_status_ns,212.4
nbis-r15-reva,bench_saturation_stream_end_ns,632248
nbis-r15-reva,bench_saturation_stream_start_ns,362170
nbis-r15-reva,bench_spectrum_cycles,10651
nbis-r15-reva,bench_taps_per_cycle,1
nbis-r15-reva,bench_update_stream_end_ns,21621.4
nbis-r15-reva,bench_update_stream_start_ns,1149.7
nbis-r15-reva,bench_workload_stream_end_ns,276956
nbis-r15-reva,bench_workload_stream_start_ns,1302
nbis-r15-reva,cell_area_um2,661719
nbis-r15-reva,core_area_um2,2.24798e+06
nbis-r15-reva,die_area_um2,2.3232e+06
nbis-r15-reva,excepted_endpoints,5358
nbis-r15-reva,exceptions,10
nbis-r15-reva,hold_slack_ns,0.091123
nbis-r15-reva,max_delays_ns,48.0128
nbis-r15-reva,period_ns,8.0128
nbis-r15-reva,power_mw,48.6573
nbis-r15-reva,setup_slack_ns,0.319677
nbis-r15-reva,synth_cells,37155
nbis-r15-reva,timed_endpoints,24286
nbis-r15-reva,wire_length_um,2.43061e+06
nbis-r15-revb,bench_abort_stream_end_ns,357949
nbis-r15-revb,bench_abort_stream_start_ns,272356
nbis-r15-revb,bench_ampwrite_stream_end_ns,66328.3
nbis-r15-revb,bench_ampwrite_stream_start_ns,1085.6
nbis-r15-revb,bench_busy_stream_end_ns,128477
nbis-r15-revb,bench_busy_stream_start_ns,1165.7
nbis-r15-revb,bench_cycles,34991
nbis-r15-revb,bench_fixed_stream_end_ns,268038
nbis-r15-revb,bench_fixed_stream_start_ns,1085.6
nbis-r15-revb,bench_leakage_stream_end_ns,118326
nbis-r15-revb,bench_leakage_stream_start_ns,1189.8
nbis-r15-revb,bench_midsymbol_stream_end_ns,95139.5
nbis-r15-revb,bench_midsymbol_stream_start_ns,78737.9
nbis-r15-revb,bench_notch_update_cycles,5
nbis-r15-revb,bench_notched_samples_per_cycle,4
nbis-r15-revb,bench_offgrid_stream_end_ns,415179
nbis-r15-revb,bench_offgrid_stream_start_ns,99465
nbis-r15-revb,bench_offsets_stream_end_ns,331429
nbis-r15-revb,bench_offsets_stream_start_ns,26051
nbis-r15-revb,bench_oneperiod_stream_end_ns,437933
nbis-r15-revb,bench_oneperiod_stream_start_ns,419496
nbis-r15-revb,bench_overrun_stream_end_ns,45977.9
nbis-r15-revb,bench_overrun_stream_start_ns,1085.6
nbis-r15-revb,bench_owncontent_stream_end_ns,147161
nbis-r15-revb,bench_owncontent_stream_start_ns,132795
nbis-r15-revb,bench_peaks_stream_end_ns,239652
nbis-r15-revb,bench_peaks_stream_start_ns,122516
nbis-r15-revb,bench_residue_stream_end_ns,74468.5
nbis-r15-revb,bench_residue_stream_start_ns,1085.6
nbis-r15-revb,bench_saturation_abort_gap_ns,117.2
nbis-r15-revb,bench_saturation_fabric_reset_ns,233.4
nbis-r15-revb,bench_saturation_irq_ns,226.4
nbis-r15-revb,bench_saturation_status_ns,212.4
nbis-r15-revb,bench_saturation_stream_end_ns,632248
nbis-r15-revb,bench_saturation_stream_start_ns,362170
nbis-r15-revb,bench_spectrum_cycles,10651
nbis-r15-revb,bench_taps_per_cycle,1
nbis-r15-revb,bench_update_stream_end_ns,21621.4
nbis-r15-revb,bench_update_stream_start_ns,1149.7
nbis-r15-revb,bench_workload_stream_end_ns,276956
nbis-r15-revb,bench_workload_stream_start_ns,1302
nbis-r15-revb,cell_area_um2,656323
nbis-r15-revb,core_area_um2,2.10934e+06
nbis-r15-revb,die_area_um2,2.18349e+06
nbis-r15-revb,excepted_endpoints,5354
nbis-r15-revb,exceptions,10
nbis-r15-revb,hold_slack_ns,0.075057
nbis-r15-revb,max_delays_ns,48.0128
nbis-r15-revb,period_ns,8.0128
nbis-r15-revb,power_mw,47.9489
nbis-r15-revb,setup_slack_ns,0.358058
nbis-r15-revb,synth_cells,37155
nbis-r15-revb,timed_endpoints,24284
nbis-r15-revb,wire_length_um,2.29635e+06
nbis-r16-reva,bench_abort_stream_end_ns,357949
nbis-r16-reva,bench_abort_stream_start_ns,272356
nbis-r16-reva,bench_ampwrite_stream_end_ns,115546
nbis-r16-reva,bench_ampwrite_stream_start_ns,50303.3
nbis-r16-reva,bench_busy_stream_end_ns,128542
nbis-r16-reva,bench_busy_stream_start_ns,1229.8
nbis-r16-reva,bench_cycles,34991
nbis-r16-reva,bench_fixed_stream_end_ns,268038
nbis-r16-reva,bench_fixed_stream_start_ns,1085.6
nbis-r16-reva,bench_leakage_stream_end_ns,118326
nbis-r16-reva,bench_leakage_stream_start_ns,1189.8
nbis-r16-reva,bench_midsymbol_stream_end_ns,95139.5
nbis-r16-reva,bench_midsymbol_stream_start_ns,78737.9
nbis-r16-reva,bench_notch_update_cycles,5
nbis-r16-reva,bench_notched_samples_per_cycle,4
nbis-r16-reva,bench_offgrid_stream_end_ns,415179
nbis-r16-reva,bench_offgrid_stream_start_ns,99465
nbis-r16-reva,bench_offsets_stream_end_ns,331502
nbis-r16-reva,bench_offsets_stream_start_ns,26123.1
nbis-r16-reva,bench_oneperiod_stream_end_ns,437933
nbis-r16-reva,bench_oneperiod_stream_start_ns,419496
nbis-r16-reva,bench_overrun_stream_end_ns,45977.9
nbis-r16-reva,bench_overrun_stream_start_ns,1085.6
nbis-r16-reva,bench_owncontent_stream_end_ns,147234
nbis-r16-reva,bench_owncontent_stream_start_ns,132867
nbis-r16-reva,bench_peaks_stream_end_ns,239716
nbis-r16-reva,bench_peaks_stream_start_ns,122580
nbis-r16-reva,bench_residue_stream_end_ns,74468.5
nbis-r16-reva,bench_residue_stream_start_ns,1085.6
nbis-r16-reva,bench_saturation_abort_gap_ns,117.2
nbis-r16-reva,bench_saturation_fabric_reset_ns,233.4
nbis-r16-reva,bench_saturation_irq_ns,226.4
nbis-r16-reva,bench_saturation_status_ns,212.4
nbis-r16-reva,bench_saturation_stream_end_ns,632248
nbis-r16-reva,bench_saturation_stream_start_ns,362170
nbis-r16-reva,bench_spectrum_cycles,10651
nbis-r16-reva,bench_taps_per_cycle,1
nbis-r16-reva,bench_update_stream_end_ns,21701.5
nbis-r16-reva,bench_update_stream_start_ns,1229.8
nbis-r16-reva,bench_workload_stream_end_ns,276956
nbis-r16-reva,bench_workload_stream_start_ns,1302
nbis-r16-reva,cell_area_um2,658663
nbis-r16-reva,core_area_um2,2.24798e+06
nbis-r16-reva,die_area_um2,2.3232e+06
nbis-r16-reva,excepted_endpoints,9534
nbis-r16-reva,exceptions,10
nbis-r16-reva,hold_slack_ns,0.094547
nbis-r16-reva,max_delays_ns,48.0128
nbis-r16-reva,period_ns,8.0128
nbis-r16-reva,power_mw,48.4873
nbis-r16-reva,setup_slack_ns,0.251242
nbis-r16-reva,synth_cells,37272
nbis-r16-reva,timed_endpoints,24282
nbis-r16-reva,wire_length_um,2.44252e+06
nbis-r16-revb,bench_abort_stream_end_ns,357949
nbis-r16-revb,bench_abort_stream_start_ns,272356
nbis-r16-revb,bench_ampwrite_stream_end_ns,115546
nbis-r16-revb,bench_ampwrite_stream_start_ns,50303.3
nbis-r16-revb,bench_busy_stream_end_ns,128542
nbis-r16-revb,bench_busy_stream_start_ns,1229.8
nbis-r16-revb,bench_cycles,34991
nbis-r16-revb,bench_fixed_stream_end_ns,268038
nbis-r16-revb,bench_fixed_stream_start_ns,1085.6
nbis-r16-revb,bench_leakage_stream_end_ns,118326
nbis-r16-revb,bench_leakage_stream_start_ns,1189.8
nbis-r16-revb,bench_midsymbol_stream_end_ns,95139.5
nbis-r16-revb,bench_midsymbol_stream_start_ns,78737.9
nbis-r16-revb,bench_notch_update_cycles,5
nbis-r16-revb,bench_notched_samples_per_cycle,4
nbis-r16-revb,bench_offgrid_stream_end_ns,415179
nbis-r16-revb,bench_offgrid_stream_start_ns,99465
nbis-r16-revb,bench_offsets_stream_end_ns,331502
nbis-r16-revb,bench_offsets_stream_start_ns,26123.1
nbis-r16-revb,bench_oneperiod_stream_end_ns,437933
nbis-r16-revb,bench_oneperiod_stream_start_ns,419496
nbis-r16-revb,bench_overrun_stream_end_ns,45977.9
nbis-r16-revb,bench_overrun_stream_start_ns,1085.6
nbis-r16-revb,bench_owncontent_stream_end_ns,147234
nbis-r16-revb,bench_owncontent_stream_start_ns,132867
nbis-r16-revb,bench_peaks_stream_end_ns,239716
nbis-r16-revb,bench_peaks_stream_start_ns,122580
nbis-r16-revb,bench_residue_stream_end_ns,74468.5
nbis-r16-revb,bench_residue_stream_start_ns,1085.6
nbis-r16-revb,bench_saturation_abort_gap_ns,117.2
nbis-r16-revb,bench_saturation_fabric_reset_ns,233.4
nbis-r16-revb,bench_saturation_irq_ns,226.4
nbis-r16-revb,bench_saturation_status_ns,212.4
nbis-r16-revb,bench_saturation_stream_end_ns,632248
nbis-r16-revb,bench_saturation_stream_start_ns,362170
nbis-r16-revb,bench_spectrum_cycles,10651
nbis-r16-revb,bench_taps_per_cycle,1
nbis-r16-revb,bench_update_stream_end_ns,21701.5
nbis-r16-revb,bench_update_stream_start_ns,1229.8
nbis-r16-revb,bench_workload_stream_end_ns,276956
nbis-r16-revb,bench_workload_stream_start_ns,1302
nbis-r16-revb,cell_area_um2,660026
nbis-r16-revb,core_area_um2,2.10934e+06
nbis-r16-revb,die_area_um2,2.18349e+06
nbis-r16-revb,excepted_endpoints,9538
nbis-r16-revb,exceptions,10
nbis-r16-revb,hold_slack_ns,0.097841
nbis-r16-revb,max_delays_ns,48.0128
nbis-r16-revb,period_ns,8.0128
nbis-r16-revb,power_mw,48.0239
nbis-r16-revb,setup_slack_ns,0.242209
nbis-r16-revb,synth_cells,37272
nbis-r16-revb,timed_endpoints,24284
nbis-r16-revb,wire_length_um,2.29672e+06
nbis-reva,bench_abort_stream_end_ns,357949
nbis-reva,bench_abort_stream_start_ns,272356
nbis-reva,bench_ampwrite_stream_end_ns,66328.3
nbis-reva,bench_ampwrite_stream_start_ns,1085.6
nbis-reva,bench_busy_stream_end_ns,128477
nbis-reva,bench_busy_stream_start_ns,1165.7
nbis-reva,bench_cycles,34991
nbis-reva,bench_fixed_stream_end_ns,268038
nbis-reva,bench_fixed_stream_start_ns,1085.6
nbis-reva,bench_leakage_stream_end_ns,118326
nbis-reva,bench_leakage_stream_start_ns,1189.8
nbis-reva,bench_midsymbol_stream_end_ns,95139.5
nbis-reva,bench_midsymbol_stream_start_ns,78737.9
nbis-reva,bench_notch_update_cycles,5
nbis-reva,bench_notched_samples_per_cycle,4
nbis-reva,bench_offgrid_stream_end_ns,415179
nbis-reva,bench_offgrid_stream_start_ns,99465
nbis-reva,bench_offsets_stream_end_ns,306568
nbis-reva,bench_offsets_stream_start_ns,1189.8
nbis-reva,bench_overrun_stream_end_ns,45977.9
nbis-reva,bench_overrun_stream_start_ns,1085.6
nbis-reva,bench_residue_stream_end_ns,74468.5
nbis-reva,bench_residue_stream_start_ns,1085.6
nbis-reva,bench_spectrum_cycles,10651
nbis-reva,bench_taps_per_cycle,1
nbis-reva,bench_update_stream_end_ns,21621.4
nbis-reva,bench_update_stream_start_ns,1149.7
nbis-reva,bench_workload_stream_end_ns,276956
nbis-reva,bench_workload_stream_start_ns,1302
nbis-reva,cell_area_um2,692206
nbis-reva,core_area_um2,2.24798e+06
nbis-reva,die_area_um2,2.3232e+06
nbis-reva,excepted_endpoints,5562
nbis-reva,exceptions,10
nbis-reva,hold_slack_ns,0.085453
nbis-reva,max_delays_ns,48.0128
nbis-reva,period_ns,8.0128
nbis-reva,power_mw,57.9569
nbis-reva,setup_slack_ns,0.548532
nbis-reva,synth_cells,40356
nbis-reva,timed_endpoints,24142
nbis-reva,wire_length_um,2.45463e+06
nbis-revb,bench_abort_stream_end_ns,357949
nbis-revb,bench_abort_stream_start_ns,272356
nbis-revb,bench_ampwrite_stream_end_ns,66328.3
nbis-revb,bench_ampwrite_stream_start_ns,1085.6
nbis-revb,bench_busy_stream_end_ns,128477
nbis-revb,bench_busy_stream_start_ns,1165.7
nbis-revb,bench_cycles,34991
nbis-revb,bench_fixed_stream_end_ns,268038
nbis-revb,bench_fixed_stream_start_ns,1085.6
nbis-revb,bench_leakage_stream_end_ns,118326
nbis-revb,bench_leakage_stream_start_ns,1189.8
nbis-revb,bench_midsymbol_stream_end_ns,95139.5
nbis-revb,bench_midsymbol_stream_start_ns,78737.9
nbis-revb,bench_notch_update_cycles,5
nbis-revb,bench_notched_samples_per_cycle,4
nbis-revb,bench_offgrid_stream_end_ns,415179
nbis-revb,bench_offgrid_stream_start_ns,99465
nbis-revb,bench_offsets_stream_end_ns,306568
nbis-revb,bench_offsets_stream_start_ns,1189.8
nbis-revb,bench_overrun_stream_end_ns,45977.9
nbis-revb,bench_overrun_stream_start_ns,1085.6
nbis-revb,bench_residue_stream_end_ns,74468.5
nbis-revb,bench_residue_stream_start_ns,1085.6
nbis-revb,bench_spectrum_cycles,10651
nbis-revb,bench_taps_per_cycle,1
nbis-revb,bench_update_stream_end_ns,21621.4
nbis-revb,bench_update_stream_start_ns,1149.7
nbis-revb,bench_workload_stream_end_ns,276956
nbis-revb,bench_workload_stream_start_ns,1302
nbis-revb,cell_area_um2,693115
nbis-revb,core_area_um2,2.10934e+06
nbis-revb,die_area_um2,2.18349e+06
nbis-revb,excepted_endpoints,5566
nbis-revb,exceptions,10
nbis-revb,hold_slack_ns,0.069064
nbis-revb,max_delays_ns,48.0128
nbis-revb,period_ns,8.0128
nbis-revb,power_mw,58.1158
nbis-revb,setup_slack_ns,0.678654
nbis-revb,synth_cells,40356
nbis-revb,timed_endpoints,24144
nbis-revb,wire_length_um,2.35644e+06
