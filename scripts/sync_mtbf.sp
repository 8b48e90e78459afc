* DFFHQNx1_ASAP7_75t_L clock to QN against data offset
.include {models}
.include {cells}
.temp {temperature}
.options num_threads=1 reltol={reltol} abstol={abstol} vntol={vntol} chgtol={chgtol}

* supply and drivers
vsupply vdd 0 {vdd}
vclock clock_in 0 pwl({clock_wave})
vdata data_in 0 pwl({data_wave})
xclock 0 vdd clock_in clk INVx1_ASAP7_75t_L
xdata 0 vdd data_in d INVx1_ASAP7_75t_L

* flop under test and its load
xflop 0 vdd clk d qn DFFHQNx1_ASAP7_75t_L
{load}

.save v(clk) v(d) v(qn)
.tran {step} {run_stop} 0 {max_step} uic

* measured after the run, so that a run stopped short fails its measures
.control
run
meas tran clock_time when v(clk)={half} rise=1 td={edge}
meas tran output_time when v(qn)={half} cross=last td={edge}
meas tran output_end find v(qn) at={stop}
meas tran clock_slew trig v(clk) val={low} rise=1 td={edge} targ v(clk) val={high} rise=1 td={edge}
meas tran data_slew trig v(d) val={data_from} {data_sense}=1 td={data_start} targ v(d) val={data_to} {data_sense}=1 td={data_start}
quit
.endc
.end
