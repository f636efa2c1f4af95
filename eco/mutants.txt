# ==============================================================================
# mutants.txt : mutants of the JOBS_FAILED logic of the ECO
# ==============================================================================
# name, file, original text, replacement and reason, separated by tabs
enable-end	rtl/pdec_result.sv	end_valid && !job_error && best_key[12]	!job_error && best_key[12]	counts in every cycle that holds a failed key, not once a result
enable-pass-inverted	rtl/pdec_result.sv	end_valid && !job_error && best_key[12]	end_valid && !job_error && !best_key[12]	counts the results that passed their CRC
enable-pass-dropped	rtl/pdec_result.sv	end_valid && !job_error && best_key[12]	end_valid && !job_error	counts every decoded result
enable-error-inverted	rtl/pdec_result.sv	end_valid && !job_error && best_key[12]	end_valid && job_error && best_key[12]	counts only refused results, which never hold a failed key
enable-metric-bit	rtl/pdec_result.sv	end_valid && !job_error && best_key[12]	end_valid && !job_error && best_key[11]	takes the top metric bit for the pass flag
enable-early	rtl/pdec_result.sv	end_valid && !job_error && best_key[12]	state == FINAL && res_valid && res_ready && res_last && !job_error && best_key[12]	counts on the edge that takes the last word, a cycle early
step	rtl/pdec_result.sv	jobs_failed <= jobs_failed + 32'd1;	jobs_failed <= jobs_failed + 32'd2;	counts by two
reset-dropped	rtl/pdec_result.sv	jobs_failed <= '0;	jobs_failed <= jobs_failed;	kept over a core reset
reset-ones	rtl/pdec_result.sv	jobs_failed <= '0;	jobs_failed <= '1;	core reset sets every bit
map-bound-low	rtl/pdec_ctl.sv	ahb_haddr[5:2] <= REG_JOBS_FAILED;	ahb_haddr[5:2] < REG_JOBS_FAILED;	0x034 left outside the map
map-bound-high	rtl/pdec_ctl.sv	ahb_haddr[5:2] <= REG_JOBS_FAILED;	ahb_haddr[5:2] <= REG_JOBS_FAILED + 4'd1;	0x038 mapped, reading zero with wait states
read-offset	rtl/pdec_ctl.sv	REG_JOBS_FAILED   = 4'd13;	REG_JOBS_FAILED   = 4'd14;	register decoded at 0x038
read-done	rtl/pdec_ctl.sv	REG_JOBS_FAILED:   read_core <= jobs_failed;	REG_JOBS_FAILED:   read_core <= jobs_done;	JOBS_DONE read at 0x034
read-refused	rtl/pdec_ctl.sv	REG_JOBS_FAILED:   read_core <= jobs_failed;	REG_JOBS_FAILED:   read_core <= jobs_refused;	JOBS_REFUSED read at 0x034
read-bit0-low	rtl/pdec_ctl.sv	REG_JOBS_FAILED:   read_core <= jobs_failed;	REG_JOBS_FAILED:   read_core <= {jobs_failed[31:1], 1'b0};	read data bit 0 tied low
read-bit1-low	rtl/pdec_ctl.sv	REG_JOBS_FAILED:   read_core <= jobs_failed;	REG_JOBS_FAILED:   read_core <= {jobs_failed[31:2], 1'b0, jobs_failed[0]};	read data bit 1 tied low
port-refused	rtl/pdec.sv	.jobs_failed    (jobs_failed),	.jobs_failed    (jobs_refused),	control block given the refused count
port-bit0-high	rtl/pdec.sv	.jobs_failed    (jobs_failed),	.jobs_failed    ({jobs_failed[31:1], 1'b1}),	counter bit 0 tied high at the control block
port-open	rtl/pdec.sv	.jobs_failed   (jobs_failed)	.jobs_failed   ()	counter output left unconnected
