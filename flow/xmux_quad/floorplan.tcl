# outline
initialize_floorplan -site unithd -die_area $die_area -core_area $core_area
