name,figure,value
hough_part,hold_slack_ns,0.026284
hough_part,period_ns,8.5
hough_part,setup_slack_ns,0.038604
