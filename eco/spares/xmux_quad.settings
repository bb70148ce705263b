reach_um 150
channels 0
