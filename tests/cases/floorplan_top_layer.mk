# Bad settings for check_floorplan: signals allowed up to TopMetal2, which the chip grid owns
export MAX_ROUTING_LAYER = TopMetal2
