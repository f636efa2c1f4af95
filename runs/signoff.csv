name,figure,value
pdec,hold_slack_ns,0.009294
pdec,period_ns,1.111
pdec,setup_slack_ns,0.061102
