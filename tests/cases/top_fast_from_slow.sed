# Label the top's slow corner view as the fast corner's, as a session with both corners loaded would write it
s/gdr_top_ss_100C_1v60/gdr_top_ff_n40C_1v95/
s/^\( *nom_temperature\) : 100\.0;/\1 : -40.0;/
s/^\( *nom_voltage\) : 1\.60;/\1 : 1.95;/
s/^\( *voltage_map("VPWR",\) 1\.60);/\1 1.95);/
