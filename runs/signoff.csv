name,figure,value
maringa_ceq,bench_cycles,69787
maringa_ceq,bench_slip_cycles,0
maringa_ceq,cell_area_um2,1.39514e+06
maringa_ceq,core_area_um2,2.89542e+06
maringa_ceq,die_area_um2,2.96996e+06
maringa_ceq,excepted_endpoints,18974
maringa_ceq,exceptions,16
maringa_ceq,hold_slack_ns,0.060735
maringa_ceq,max_delays_ns,47.233
maringa_ceq,period_ns,7.233
maringa_ceq,power_mw,43.4351
maringa_ceq,setup_slack_ns,0.457923
maringa_ceq,synth_cells,74738
maringa_ceq,timed_endpoints,66223
maringa_ceq,wire_length_um,3.99924e+06
