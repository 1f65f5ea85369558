name,figure,value
ebsd_hough,hold_slack_ns,0.083025
ebsd_hough,period_ns,8.5
ebsd_hough,setup_slack_ns,0.139791
hough_part,hold_slack_ns,0.026284
hough_part,period_ns,8.5
hough_part,setup_slack_ns,0.038604
