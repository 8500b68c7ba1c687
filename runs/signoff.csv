run,commit,check,item,figure,limit,verdict
f1,f4fddf6,slack,setup/func/SS,-0.1449 ns,at least 0,fail
f1,f4fddf6,slack,hold/func/FF,-0.0073 ns,at least 0,fail
f1,f4fddf6,slack,hold/shift/FF,-0.0073 ns,at least 0,fail
f1,f4fddf6,electrical,slew/func/SS,0.3572 ns on 65 pins,at most 0.32 ns,fail
f1,f4fddf6,electrical,slew/func/FF,0.3543 ns on 50 pins,at most 0.32 ns,fail
f1,f4fddf6,clocks,port_skew/func/SS/core_clk,0.0713 ns on 13 of 926 port registers,at most 0.0588 ns,fail
f1,f4fddf6,clocks,slew/func/TT,115 ps on 9 pins,at most 60 ps,fail
f1,f4fddf6,parasitics,SS,571 of 96806 loaded nets without parasitics,none,fail
f1,f4fddf6,ir,drop/VDD,4.1552 %,at most 2.5 %,fail
f1,f4fddf6,ir,drop/VSS,3.1929 %,at most 2.5 %,fail
f1,f4fddf6,power,total,122.81 mW,-,pass
f1,f4fddf6,lvs,all,7 of 7 items,all,pass
f1,f4fddf6,grid,all,7 of 7 items,all,pass
f1,f4fddf6,crossings,all,8 of 8 items,all,pass
f1,f4fddf6,equiv,all,6 of 6 items,all,pass
f1,f4fddf6,sdc,all,24 of 24 items,all,pass
f1,f4fddf6,constrained,all,19 of 19 items,all,pass
f1,f4fddf6,exceptions,all,3 of 3 items,all,pass
f1,f4fddf6,macros,all,15 of 15 items,all,pass
f1,f4fddf6,placement,all,4 of 4 items,all,pass
f1,f4fddf6,drc,all,3 of 3 items,all,pass
