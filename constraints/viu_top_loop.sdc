# Synthesis of the revision with starvation priority. The clusters are black boxes there,
# so nothing times the request-grant loop through the hub unless it is named. The loop
# gives the hub logic 330 ps and the priority's two gate levels 60 to 80 ps; 350 ps keeps
# back some of that for the wires and repeaters that synthesis does not see.
set_max_delay 350 -from [get_pins {u_cluster*/req_valid u_cluster*/req_addr*}] -to [get_pins u_cluster*/req_grant]
