name,figure,value
amf-base,hold_slack_ns,0.090961
amf-base,period_ns,12
amf-base,setup_slack_ns,0.394154
