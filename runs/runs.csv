run,level,stage,setup_slack_ps,tns_ps,hold_slack_ps,overflow_edges,drc,core_area_um2,utilization_pct,placed_cells,record
slice-place-1,obe_slice,global placement with scan,-10.1,-10.1,22.0,not run,not run,13554,56.2,30603,runs/slice_place_1.rst
slice-place-2,obe_slice,global placement with scan,62.8,0.0,20.4,not run,not run,13485,56.2,29682,runs/slice_place_2.rst
slice-place-3,obe_slice,global placement with scan,39.3,0.0,20.3,not run,not run,13480,56.0,28587,runs/slice_place_2.rst
slice-place-4,obe_slice,global placement with scan,14.1,0.0,20.6,108,not run,13145,56.0,26342,runs/slice_place_3.rst
top-place-1,aboyne_obe,global placement with scan,-58.9,-105.1,-7.3,not run,not run,118234,61.2,12462,runs/top_place_1.rst
top-place-2,aboyne_obe,global placement with scan,-108.4,-130.7,-7.2,not run,not run,118234,61.2,12135,runs/top_place_2.rst
top-place-3,aboyne_obe,global placement with scan,-100.7,-100.7,-7.2,not run,not run,118234,not kept,not kept,runs/top_place_2.rst
top-place-4,aboyne_obe,global placement with scan,47.2,0.0,-7.3,not run,not run,118234,not kept,not kept,runs/top_place_2.rst
top-place-5,aboyne_obe,global placement with scan,82.3,0.0,-8.3,7,not run,100896,70.2,12017,runs/top_place_3.rst
slice-place-5,obe_slice,global placement with scan,38.9,0.0,21.0,36,not run,13207,55.9,26242,runs/slice_place_3.rst
top-place-6,aboyne_obe,global placement with scan,53.8,0.0,-8.0,19,not run,101181,70.3,12016,runs/top_place_3.rst
