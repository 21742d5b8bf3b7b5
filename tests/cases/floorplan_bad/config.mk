# Flow settings of the wrong floorplan: signals allowed up to met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
