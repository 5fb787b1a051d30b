name,figure,value
gse,hold_slack_ns,0.006864
gse,period_ns,1
gse,setup_slack_ns,0.032633
