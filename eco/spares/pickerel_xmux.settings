reach_um 200
channels 1
