run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
chain-layout-1,2026-12-25,5bd58b1+,gdr_chain,route,4.025,0.000,0.085,0,0,208173,"antenna fails on threshold[0], and power and ir stop because the testbench does not build"
chain-layout-2,2026-12-25,5bd58b1+,gdr_chain,route,4.040,0.000,0.083,0,0,208236,"timing and layout pass with the port buffers at their pins and the SRAM listed"
chain-decks-1,2026-12-25,5bd58b1+,gdr_chain,route,,,,0,0,208236,"drc and lvs pass, density not checked"
chain-logic-1,2026-12-25,174d3bb+,gdr_chain,route,,,,,,,"rtl fails on sync/rst_n, the other logic checks pass"
chain-logic-2,2026-12-25,174d3bb+,gdr_chain,route,,,,,,,"all logic checks pass with rst_n described as asynchronous"
chain-layout-3,2026-12-25,174d3bb+,gdr_chain,route,4.040,0.000,0.083,0,0,208236,"timing and layout pass on the rebuilt flow, whose DEF is the same byte for byte"
chain-decks-2,2026-12-25,174d3bb+,gdr_chain,route,,,,0,0,208236,"drc and lvs pass on the GDS written without time stamps"
