# written by make memory_budgets (scripts/memory_budgets.py --record) from sign-off's report.json
release,mode,corner,check,slack_ns
fei,func,FF,hold,0.011522
fei,func,FF,setup,0.193421
fei,func,SS,hold,0.029317
fei,func,SS,setup,0.031282
fei,func,TT,hold,0.016795
fei,func,TT,setup,0.138084
fei,shift,FF,hold,0.011522
fei,shift,FF,setup,4.879741
fei,shift,SS,hold,0.029317
fei,shift,SS,setup,4.847805
fei,shift,TT,hold,0.016795
fei,shift,TT,setup,4.867212
fei_compact,func,FF,hold,0.011495
fei_compact,func,FF,setup,0.225674
fei_compact,func,SS,hold,0.026347
fei_compact,func,SS,setup,0.030242
fei_compact,func,TT,hold,0.017897
fei_compact,func,TT,setup,0.189910
fei_compact,shift,FF,hold,0.011495
fei_compact,shift,FF,setup,4.880487
fei_compact,shift,SS,hold,0.026347
fei_compact,shift,SS,setup,4.848929
fei_compact,shift,TT,hold,0.017897
fei_compact,shift,TT,setup,4.868042
fei_eco,func,FF,hold,0.010855
fei_eco,func,FF,setup,0.193005
fei_eco,func,SS,hold,0.029317
fei_eco,func,SS,setup,0.031281
fei_eco,func,TT,hold,0.016795
fei_eco,func,TT,setup,0.138126
fei_eco,shift,FF,hold,0.010855
fei_eco,shift,FF,setup,4.879741
fei_eco,shift,SS,hold,0.029317
fei_eco,shift,SS,setup,4.847805
fei_eco,shift,TT,hold,0.016795
fei_eco,shift,TT,setup,4.867212
fei_fast,func,FF,hold,0.010313
fei_fast,func,FF,setup,0.166176
fei_fast,func,SS,hold,0.028553
fei_fast,func,SS,setup,0.024110
fei_fast,func,TT,hold,0.016595
fei_fast,func,TT,setup,0.116273
fei_fast,shift,FF,hold,0.010313
fei_fast,shift,FF,setup,4.885133
fei_fast,shift,SS,hold,0.028553
fei_fast,shift,SS,setup,4.857629
fei_fast,shift,TT,hold,0.016595
fei_fast,shift,TT,setup,4.874247
fei_fast_eco,func,FF,hold,0.010313
fei_fast_eco,func,FF,setup,0.166343
fei_fast_eco,func,SS,hold,0.028553
fei_fast_eco,func,SS,setup,0.024454
fei_fast_eco,func,TT,hold,0.016595
fei_fast_eco,func,TT,setup,0.116139
fei_fast_eco,shift,FF,hold,0.010313
fei_fast_eco,shift,FF,setup,4.885133
fei_fast_eco,shift,SS,hold,0.028553
fei_fast_eco,shift,SS,setup,4.857629
fei_fast_eco,shift,TT,hold,0.016595
fei_fast_eco,shift,TT,setup,4.874247
fei_r16,func,FF,hold,0.010175
fei_r16,func,FF,setup,0.225715
fei_r16,func,SS,hold,0.026559
fei_r16,func,SS,setup,0.026280
fei_r16,func,TT,hold,0.016609
fei_r16,func,TT,setup,0.180387
fei_r16,shift,FF,hold,0.010175
fei_r16,shift,FF,setup,4.877206
fei_r16,shift,SS,hold,0.026559
fei_r16,shift,SS,setup,4.839452
fei_r16,shift,TT,hold,0.016609
fei_r16,shift,TT,setup,4.862982
