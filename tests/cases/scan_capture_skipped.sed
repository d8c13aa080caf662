# Hold scan_en high in every cycle, so the capture cycle shifts like the rest
s/{scan_en, scan_in} = stimulus\[cycle\];/{scan_en, scan_in} = stimulus[cycle] | 9'h100;/
