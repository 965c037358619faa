name,figure,value
maringa_ceq,bench_cycles,69787
maringa_ceq,bench_slip_cycles,0
maringa_ceq,cell_area_um2,1.57593e+06
maringa_ceq,core_area_um2,2.89542e+06
maringa_ceq,die_area_um2,2.96996e+06
maringa_ceq,excepted_endpoints,27742
maringa_ceq,exceptions,16
maringa_ceq,hold_slack_ns,0.072326
maringa_ceq,max_delays_ns,47.233
maringa_ceq,period_ns,7.233
maringa_ceq,power_mw,50.7213
maringa_ceq,setup_slack_ns,0.422467
maringa_ceq,synth_cells,75798
maringa_ceq,timed_endpoints,83665
maringa_ceq,wire_length_um,4.25855e+06
