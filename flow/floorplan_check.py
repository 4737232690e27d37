# Floorplan check without placement
import os

# pack as the flow does, then apply the floorplan script
ctx.pack()
exec(open(os.environ["FLOORPLAN"]).read())
