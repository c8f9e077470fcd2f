include = "signoff/cta_tile.limits.toml"
design = "designs/cta_tile.json"
# Time-outs tripled for a routed tile of 51,000 cells and 295,000 fillers
patience = 3

[files]
synth = "build/cta_tile_backend/synth.v"
odb = "build/cta_tile_backend/final.odb"
gds = "build/cta_tile_backend/final.gds"

# Power follows the bench's mixed traffic with gaps, which keeps the banks and the PE array busy
[power]
workload = "+test=random +seed=1"
# The tile is fed only where the top's M6 straps cross its M5 supply pins. Feed points at the centres of
# those crossings in the copy with the fewest (VDD u_tile_4, VSS u_tile_0), written by make sources
# with flow/cta_tile/sources.tcl from the top's power grid
sources.VDD = [
    ["M5", 1.572, 6.526], ["M5", 1.572, 11.646], ["M5", 1.572, 16.766],
    ["M5", 1.572, 21.886], ["M5", 1.572, 27.006], ["M5", 1.572, 32.126],
    ["M5", 1.572, 37.246], ["M5", 1.572, 42.366], ["M5", 1.572, 47.486],
    ["M5", 1.572, 52.606], ["M5", 1.572, 57.726], ["M5", 1.572, 62.846],
    ["M5", 1.572, 67.966], ["M5", 1.572, 73.086], ["M5", 1.572, 78.206],
    ["M5", 1.572, 83.326], ["M5", 1.572, 88.446], ["M5", 1.572, 93.566],
    ["M5", 1.572, 98.686], ["M5", 1.572, 103.806], ["M5", 1.572, 108.926],
    ["M5", 1.572, 114.046], ["M5", 1.572, 119.166], ["M5", 1.572, 124.286],
    ["M5", 1.572, 129.406], ["M5", 1.572, 134.526], ["M5", 1.572, 139.646],
    ["M5", 1.572, 144.766], ["M5", 1.572, 149.886], ["M5", 6.972, 6.526],
    ["M5", 6.972, 11.646], ["M5", 6.972, 16.766], ["M5", 6.972, 21.886],
    ["M5", 6.972, 27.006], ["M5", 6.972, 32.126], ["M5", 6.972, 37.246],
    ["M5", 6.972, 42.366], ["M5", 6.972, 47.486], ["M5", 6.972, 52.606],
    ["M5", 6.972, 57.726], ["M5", 6.972, 62.846], ["M5", 6.972, 67.966],
    ["M5", 6.972, 73.086], ["M5", 6.972, 78.206], ["M5", 6.972, 83.326],
    ["M5", 6.972, 88.446], ["M5", 6.972, 93.566], ["M5", 6.972, 98.686],
    ["M5", 6.972, 103.806], ["M5", 6.972, 108.926], ["M5", 6.972, 114.046],
    ["M5", 6.972, 119.166], ["M5", 6.972, 124.286], ["M5", 6.972, 129.406],
    ["M5", 6.972, 134.526], ["M5", 6.972, 139.646], ["M5", 6.972, 144.766],
    ["M5", 6.972, 149.886], ["M5", 12.372, 6.526], ["M5", 12.372, 11.646],
    ["M5", 12.372, 16.766], ["M5", 12.372, 21.886], ["M5", 12.372, 27.006],
    ["M5", 12.372, 32.126], ["M5", 12.372, 37.246], ["M5", 12.372, 42.366],
    ["M5", 12.372, 47.486], ["M5", 12.372, 52.606], ["M5", 12.372, 57.726],
    ["M5", 12.372, 62.846], ["M5", 12.372, 67.966], ["M5", 12.372, 73.086],
    ["M5", 12.372, 78.206], ["M5", 12.372, 83.326], ["M5", 12.372, 88.446],
    ["M5", 12.372, 93.566], ["M5", 12.372, 98.686], ["M5", 12.372, 103.806],
    ["M5", 12.372, 108.926], ["M5", 12.372, 114.046], ["M5", 12.372, 119.166],
    ["M5", 12.372, 124.286], ["M5", 12.372, 129.406], ["M5", 12.372, 134.526],
    ["M5", 12.372, 139.646], ["M5", 12.372, 144.766], ["M5", 12.372, 149.886],
    ["M5", 17.772, 6.526], ["M5", 17.772, 11.646], ["M5", 17.772, 16.766],
    ["M5", 17.772, 21.886], ["M5", 17.772, 27.006], ["M5", 17.772, 32.126],
    ["M5", 17.772, 37.246], ["M5", 17.772, 42.366], ["M5", 17.772, 47.486],
    ["M5", 17.772, 52.606], ["M5", 17.772, 57.726], ["M5", 17.772, 62.846],
    ["M5", 17.772, 67.966], ["M5", 17.772, 73.086], ["M5", 17.772, 78.206],
    ["M5", 17.772, 83.326], ["M5", 17.772, 88.446], ["M5", 17.772, 93.566],
    ["M5", 17.772, 98.686], ["M5", 17.772, 103.806], ["M5", 17.772, 108.926],
    ["M5", 17.772, 114.046], ["M5", 17.772, 119.166], ["M5", 17.772, 124.286],
    ["M5", 17.772, 129.406], ["M5", 17.772, 134.526], ["M5", 17.772, 139.646],
    ["M5", 17.772, 144.766], ["M5", 17.772, 149.886], ["M5", 23.172, 6.526],
    ["M5", 23.172, 11.646], ["M5", 23.172, 16.766], ["M5", 23.172, 21.886],
    ["M5", 23.172, 27.006], ["M5", 23.172, 32.126], ["M5", 23.172, 37.246],
    ["M5", 23.172, 42.366], ["M5", 23.172, 47.486], ["M5", 23.172, 52.606],
    ["M5", 23.172, 57.726], ["M5", 23.172, 62.846], ["M5", 23.172, 67.966],
    ["M5", 23.172, 73.086], ["M5", 23.172, 78.206], ["M5", 23.172, 83.326],
    ["M5", 23.172, 88.446], ["M5", 23.172, 93.566], ["M5", 23.172, 98.686],
    ["M5", 23.172, 103.806], ["M5", 23.172, 108.926], ["M5", 23.172, 114.046],
    ["M5", 23.172, 119.166], ["M5", 23.172, 124.286], ["M5", 23.172, 129.406],
    ["M5", 23.172, 134.526], ["M5", 23.172, 139.646], ["M5", 23.172, 144.766],
    ["M5", 23.172, 149.886], ["M5", 28.572, 6.526], ["M5", 28.572, 11.646],
    ["M5", 28.572, 16.766], ["M5", 28.572, 21.886], ["M5", 28.572, 27.006],
    ["M5", 28.572, 32.126], ["M5", 28.572, 37.246], ["M5", 28.572, 42.366],
    ["M5", 28.572, 47.486], ["M5", 28.572, 52.606], ["M5", 28.572, 57.726],
    ["M5", 28.572, 62.846], ["M5", 28.572, 67.966], ["M5", 28.572, 73.086],
    ["M5", 28.572, 78.206], ["M5", 28.572, 83.326], ["M5", 28.572, 88.446],
    ["M5", 28.572, 93.566], ["M5", 28.572, 98.686], ["M5", 28.572, 103.806],
    ["M5", 28.572, 108.926], ["M5", 28.572, 114.046], ["M5", 28.572, 119.166],
    ["M5", 28.572, 124.286], ["M5", 28.572, 129.406], ["M5", 28.572, 134.526],
    ["M5", 28.572, 139.646], ["M5", 28.572, 144.766], ["M5", 28.572, 149.886],
    ["M5", 33.972, 6.526], ["M5", 33.972, 11.646], ["M5", 33.972, 16.766],
    ["M5", 33.972, 21.886], ["M5", 33.972, 27.006], ["M5", 33.972, 32.126],
    ["M5", 33.972, 37.246], ["M5", 33.972, 42.366], ["M5", 33.972, 47.486],
    ["M5", 33.972, 52.606], ["M5", 33.972, 57.726], ["M5", 33.972, 62.846],
    ["M5", 33.972, 67.966], ["M5", 33.972, 73.086], ["M5", 33.972, 78.206],
    ["M5", 33.972, 83.326], ["M5", 33.972, 88.446], ["M5", 33.972, 93.566],
    ["M5", 33.972, 98.686], ["M5", 33.972, 103.806], ["M5", 33.972, 108.926],
    ["M5", 33.972, 114.046], ["M5", 33.972, 119.166], ["M5", 33.972, 124.286],
    ["M5", 33.972, 129.406], ["M5", 33.972, 134.526], ["M5", 33.972, 139.646],
    ["M5", 33.972, 144.766], ["M5", 33.972, 149.886], ["M5", 39.372, 6.526],
    ["M5", 39.372, 11.646], ["M5", 39.372, 16.766], ["M5", 39.372, 21.886],
    ["M5", 39.372, 27.006], ["M5", 39.372, 32.126], ["M5", 39.372, 37.246],
    ["M5", 39.372, 42.366], ["M5", 39.372, 47.486], ["M5", 39.372, 52.606],
    ["M5", 39.372, 57.726], ["M5", 39.372, 62.846], ["M5", 39.372, 67.966],
    ["M5", 39.372, 73.086], ["M5", 39.372, 78.206], ["M5", 39.372, 83.326],
    ["M5", 39.372, 88.446], ["M5", 39.372, 93.566], ["M5", 39.372, 98.686],
    ["M5", 39.372, 103.806], ["M5", 39.372, 108.926], ["M5", 39.372, 114.046],
    ["M5", 39.372, 119.166], ["M5", 39.372, 124.286], ["M5", 39.372, 129.406],
    ["M5", 39.372, 134.526], ["M5", 39.372, 139.646], ["M5", 39.372, 144.766],
    ["M5", 39.372, 149.886], ["M5", 44.772, 6.526], ["M5", 44.772, 11.646],
    ["M5", 44.772, 16.766], ["M5", 44.772, 21.886], ["M5", 44.772, 27.006],
    ["M5", 44.772, 32.126], ["M5", 44.772, 37.246], ["M5", 44.772, 42.366],
    ["M5", 44.772, 47.486], ["M5", 44.772, 52.606], ["M5", 44.772, 57.726],
    ["M5", 44.772, 62.846], ["M5", 44.772, 67.966], ["M5", 44.772, 73.086],
    ["M5", 44.772, 78.206], ["M5", 44.772, 83.326], ["M5", 44.772, 88.446],
    ["M5", 44.772, 93.566], ["M5", 44.772, 98.686], ["M5", 44.772, 103.806],
    ["M5", 44.772, 108.926], ["M5", 44.772, 114.046], ["M5", 44.772, 119.166],
    ["M5", 44.772, 124.286], ["M5", 44.772, 129.406], ["M5", 44.772, 134.526],
    ["M5", 44.772, 139.646], ["M5", 44.772, 144.766], ["M5", 44.772, 149.886],
    ["M5", 50.172, 6.526], ["M5", 50.172, 11.646], ["M5", 50.172, 16.766],
    ["M5", 50.172, 21.886], ["M5", 50.172, 27.006], ["M5", 50.172, 32.126],
    ["M5", 50.172, 37.246], ["M5", 50.172, 42.366], ["M5", 50.172, 47.486],
    ["M5", 50.172, 52.606], ["M5", 50.172, 57.726], ["M5", 50.172, 62.846],
    ["M5", 50.172, 67.966], ["M5", 50.172, 73.086], ["M5", 50.172, 78.206],
    ["M5", 50.172, 83.326], ["M5", 50.172, 88.446], ["M5", 50.172, 93.566],
    ["M5", 50.172, 98.686], ["M5", 50.172, 103.806], ["M5", 50.172, 108.926],
    ["M5", 50.172, 114.046], ["M5", 50.172, 119.166], ["M5", 50.172, 124.286],
    ["M5", 50.172, 129.406], ["M5", 50.172, 134.526], ["M5", 50.172, 139.646],
    ["M5", 50.172, 144.766], ["M5", 50.172, 149.886], ["M5", 55.572, 6.526],
    ["M5", 55.572, 11.646], ["M5", 55.572, 16.766], ["M5", 55.572, 21.886],
    ["M5", 55.572, 27.006], ["M5", 55.572, 32.126], ["M5", 55.572, 37.246],
    ["M5", 55.572, 42.366], ["M5", 55.572, 47.486], ["M5", 55.572, 52.606],
    ["M5", 55.572, 57.726], ["M5", 55.572, 62.846], ["M5", 55.572, 67.966],
    ["M5", 55.572, 73.086], ["M5", 55.572, 78.206], ["M5", 55.572, 83.326],
    ["M5", 55.572, 88.446], ["M5", 55.572, 93.566], ["M5", 55.572, 98.686],
    ["M5", 55.572, 103.806], ["M5", 55.572, 108.926], ["M5", 55.572, 114.046],
    ["M5", 55.572, 119.166], ["M5", 55.572, 124.286], ["M5", 55.572, 129.406],
    ["M5", 55.572, 134.526], ["M5", 55.572, 139.646], ["M5", 55.572, 144.766],
    ["M5", 55.572, 149.886], ["M5", 60.972, 6.526], ["M5", 60.972, 11.646],
    ["M5", 60.972, 16.766], ["M5", 60.972, 21.886], ["M5", 60.972, 27.006],
    ["M5", 60.972, 32.126], ["M5", 60.972, 37.246], ["M5", 60.972, 42.366],
    ["M5", 60.972, 47.486], ["M5", 60.972, 52.606], ["M5", 60.972, 57.726],
    ["M5", 60.972, 62.846], ["M5", 60.972, 67.966], ["M5", 60.972, 73.086],
    ["M5", 60.972, 78.206], ["M5", 60.972, 83.326], ["M5", 60.972, 88.446],
    ["M5", 60.972, 93.566], ["M5", 60.972, 98.686], ["M5", 60.972, 103.806],
    ["M5", 60.972, 108.926], ["M5", 60.972, 114.046], ["M5", 60.972, 119.166],
    ["M5", 60.972, 124.286], ["M5", 60.972, 129.406], ["M5", 60.972, 134.526],
    ["M5", 60.972, 139.646], ["M5", 60.972, 144.766], ["M5", 60.972, 149.886],
    ["M5", 66.372, 6.526], ["M5", 66.372, 11.646], ["M5", 66.372, 16.766],
    ["M5", 66.372, 21.886], ["M5", 66.372, 27.006], ["M5", 66.372, 32.126],
    ["M5", 66.372, 37.246], ["M5", 66.372, 42.366], ["M5", 66.372, 47.486],
    ["M5", 66.372, 52.606], ["M5", 66.372, 57.726], ["M5", 66.372, 62.846],
    ["M5", 66.372, 67.966], ["M5", 66.372, 73.086], ["M5", 66.372, 78.206],
    ["M5", 66.372, 83.326], ["M5", 66.372, 88.446], ["M5", 66.372, 93.566],
    ["M5", 66.372, 98.686], ["M5", 66.372, 103.806], ["M5", 66.372, 108.926],
    ["M5", 66.372, 114.046], ["M5", 66.372, 119.166], ["M5", 66.372, 124.286],
    ["M5", 66.372, 129.406], ["M5", 66.372, 134.526], ["M5", 66.372, 139.646],
    ["M5", 66.372, 144.766], ["M5", 66.372, 149.886], ["M5", 71.772, 6.526],
    ["M5", 71.772, 11.646], ["M5", 71.772, 16.766], ["M5", 71.772, 21.886],
    ["M5", 71.772, 27.006], ["M5", 71.772, 32.126], ["M5", 71.772, 37.246],
    ["M5", 71.772, 42.366], ["M5", 71.772, 47.486], ["M5", 71.772, 52.606],
    ["M5", 71.772, 57.726], ["M5", 71.772, 62.846], ["M5", 71.772, 67.966],
    ["M5", 71.772, 73.086], ["M5", 71.772, 78.206], ["M5", 71.772, 83.326],
    ["M5", 71.772, 88.446], ["M5", 71.772, 93.566], ["M5", 71.772, 98.686],
    ["M5", 71.772, 103.806], ["M5", 71.772, 108.926], ["M5", 71.772, 114.046],
    ["M5", 71.772, 119.166], ["M5", 71.772, 124.286], ["M5", 71.772, 129.406],
    ["M5", 71.772, 134.526], ["M5", 71.772, 139.646], ["M5", 71.772, 144.766],
    ["M5", 71.772, 149.886], ["M5", 77.172, 6.526], ["M5", 77.172, 11.646],
    ["M5", 77.172, 16.766], ["M5", 77.172, 21.886], ["M5", 77.172, 27.006],
    ["M5", 77.172, 32.126], ["M5", 77.172, 37.246], ["M5", 77.172, 42.366],
    ["M5", 77.172, 47.486], ["M5", 77.172, 52.606], ["M5", 77.172, 57.726],
    ["M5", 77.172, 62.846], ["M5", 77.172, 67.966], ["M5", 77.172, 73.086],
    ["M5", 77.172, 78.206], ["M5", 77.172, 83.326], ["M5", 77.172, 88.446],
    ["M5", 77.172, 93.566], ["M5", 77.172, 98.686], ["M5", 77.172, 103.806],
    ["M5", 77.172, 108.926], ["M5", 77.172, 114.046], ["M5", 77.172, 119.166],
    ["M5", 77.172, 124.286], ["M5", 77.172, 129.406], ["M5", 77.172, 134.526],
    ["M5", 77.172, 139.646], ["M5", 77.172, 144.766], ["M5", 77.172, 149.886],
    ["M5", 82.572, 6.526], ["M5", 82.572, 11.646], ["M5", 82.572, 16.766],
    ["M5", 82.572, 21.886], ["M5", 82.572, 27.006], ["M5", 82.572, 32.126],
    ["M5", 82.572, 37.246], ["M5", 82.572, 42.366], ["M5", 82.572, 47.486],
    ["M5", 82.572, 52.606], ["M5", 82.572, 57.726], ["M5", 82.572, 62.846],
    ["M5", 82.572, 67.966], ["M5", 82.572, 73.086], ["M5", 82.572, 78.206],
    ["M5", 82.572, 83.326], ["M5", 82.572, 88.446], ["M5", 82.572, 93.566],
    ["M5", 82.572, 98.686], ["M5", 82.572, 103.806], ["M5", 82.572, 108.926],
    ["M5", 82.572, 114.046], ["M5", 82.572, 119.166], ["M5", 82.572, 124.286],
    ["M5", 82.572, 129.406], ["M5", 82.572, 134.526], ["M5", 82.572, 139.646],
    ["M5", 82.572, 144.766], ["M5", 82.572, 149.886], ["M5", 87.972, 6.526],
    ["M5", 87.972, 11.646], ["M5", 87.972, 16.766], ["M5", 87.972, 21.886],
    ["M5", 87.972, 27.006], ["M5", 87.972, 32.126], ["M5", 87.972, 37.246],
    ["M5", 87.972, 42.366], ["M5", 87.972, 47.486], ["M5", 87.972, 52.606],
    ["M5", 87.972, 57.726], ["M5", 87.972, 62.846], ["M5", 87.972, 67.966],
    ["M5", 87.972, 73.086], ["M5", 87.972, 78.206], ["M5", 87.972, 83.326],
    ["M5", 87.972, 88.446], ["M5", 87.972, 93.566], ["M5", 87.972, 98.686],
    ["M5", 87.972, 103.806], ["M5", 87.972, 108.926], ["M5", 87.972, 114.046],
    ["M5", 87.972, 119.166], ["M5", 87.972, 124.286], ["M5", 87.972, 129.406],
    ["M5", 87.972, 134.526], ["M5", 87.972, 139.646], ["M5", 87.972, 144.766],
    ["M5", 87.972, 149.886], ["M5", 93.372, 6.526], ["M5", 93.372, 11.646],
    ["M5", 93.372, 16.766], ["M5", 93.372, 21.886], ["M5", 93.372, 27.006],
    ["M5", 93.372, 32.126], ["M5", 93.372, 37.246], ["M5", 93.372, 42.366],
    ["M5", 93.372, 47.486], ["M5", 93.372, 52.606], ["M5", 93.372, 57.726],
    ["M5", 93.372, 62.846], ["M5", 93.372, 67.966], ["M5", 93.372, 73.086],
    ["M5", 93.372, 78.206], ["M5", 93.372, 83.326], ["M5", 93.372, 88.446],
    ["M5", 93.372, 93.566], ["M5", 93.372, 98.686], ["M5", 93.372, 103.806],
    ["M5", 93.372, 108.926], ["M5", 93.372, 114.046], ["M5", 93.372, 119.166],
    ["M5", 93.372, 124.286], ["M5", 93.372, 129.406], ["M5", 93.372, 134.526],
    ["M5", 93.372, 139.646], ["M5", 93.372, 144.766], ["M5", 93.372, 149.886],
    ["M5", 98.772, 6.526], ["M5", 98.772, 11.646], ["M5", 98.772, 16.766],
    ["M5", 98.772, 21.886], ["M5", 98.772, 27.006], ["M5", 98.772, 32.126],
    ["M5", 98.772, 37.246], ["M5", 98.772, 42.366], ["M5", 98.772, 47.486],
    ["M5", 98.772, 52.606], ["M5", 98.772, 57.726], ["M5", 98.772, 62.846],
    ["M5", 98.772, 67.966], ["M5", 98.772, 73.086], ["M5", 98.772, 78.206],
    ["M5", 98.772, 83.326], ["M5", 98.772, 88.446], ["M5", 98.772, 93.566],
    ["M5", 98.772, 98.686], ["M5", 98.772, 103.806], ["M5", 98.772, 108.926],
    ["M5", 98.772, 114.046], ["M5", 98.772, 119.166], ["M5", 98.772, 124.286],
    ["M5", 98.772, 129.406], ["M5", 98.772, 134.526], ["M5", 98.772, 139.646],
    ["M5", 98.772, 144.766], ["M5", 98.772, 149.886], ["M5", 104.172, 6.526],
    ["M5", 104.172, 11.646], ["M5", 104.172, 16.766], ["M5", 104.172, 21.886],
    ["M5", 104.172, 27.006], ["M5", 104.172, 32.126], ["M5", 104.172, 37.246],
    ["M5", 104.172, 42.366], ["M5", 104.172, 47.486], ["M5", 104.172, 52.606],
    ["M5", 104.172, 57.726], ["M5", 104.172, 62.846], ["M5", 104.172, 67.966],
    ["M5", 104.172, 73.086], ["M5", 104.172, 78.206], ["M5", 104.172, 83.326],
    ["M5", 104.172, 88.446], ["M5", 104.172, 93.566], ["M5", 104.172, 98.686],
    ["M5", 104.172, 103.806], ["M5", 104.172, 108.926], ["M5", 104.172, 114.046],
    ["M5", 104.172, 119.166], ["M5", 104.172, 124.286], ["M5", 104.172, 129.406],
    ["M5", 104.172, 134.526], ["M5", 104.172, 139.646], ["M5", 104.172, 144.766],
    ["M5", 104.172, 149.886], ["M5", 109.572, 6.526], ["M5", 109.572, 11.646],
    ["M5", 109.572, 16.766], ["M5", 109.572, 21.886], ["M5", 109.572, 27.006],
    ["M5", 109.572, 32.126], ["M5", 109.572, 37.246], ["M5", 109.572, 42.366],
    ["M5", 109.572, 47.486], ["M5", 109.572, 52.606], ["M5", 109.572, 57.726],
    ["M5", 109.572, 62.846], ["M5", 109.572, 67.966], ["M5", 109.572, 73.086],
    ["M5", 109.572, 78.206], ["M5", 109.572, 83.326], ["M5", 109.572, 88.446],
    ["M5", 109.572, 93.566], ["M5", 109.572, 98.686], ["M5", 109.572, 103.806],
    ["M5", 109.572, 108.926], ["M5", 109.572, 114.046], ["M5", 109.572, 119.166],
    ["M5", 109.572, 124.286], ["M5", 109.572, 129.406], ["M5", 109.572, 134.526],
    ["M5", 109.572, 139.646], ["M5", 109.572, 144.766], ["M5", 109.572, 149.886],
    ["M5", 114.972, 6.526], ["M5", 114.972, 11.646], ["M5", 114.972, 16.766],
    ["M5", 114.972, 21.886], ["M5", 114.972, 27.006], ["M5", 114.972, 32.126],
    ["M5", 114.972, 37.246], ["M5", 114.972, 42.366], ["M5", 114.972, 47.486],
    ["M5", 114.972, 52.606], ["M5", 114.972, 57.726], ["M5", 114.972, 62.846],
    ["M5", 114.972, 67.966], ["M5", 114.972, 73.086], ["M5", 114.972, 78.206],
    ["M5", 114.972, 83.326], ["M5", 114.972, 88.446], ["M5", 114.972, 93.566],
    ["M5", 114.972, 98.686], ["M5", 114.972, 103.806], ["M5", 114.972, 108.926],
    ["M5", 114.972, 114.046], ["M5", 114.972, 119.166], ["M5", 114.972, 124.286],
    ["M5", 114.972, 129.406], ["M5", 114.972, 134.526], ["M5", 114.972, 139.646],
    ["M5", 114.972, 144.766], ["M5", 114.972, 149.886], ["M5", 120.372, 6.526],
    ["M5", 120.372, 11.646], ["M5", 120.372, 16.766], ["M5", 120.372, 21.886],
    ["M5", 120.372, 27.006], ["M5", 120.372, 32.126], ["M5", 120.372, 37.246],
    ["M5", 120.372, 42.366], ["M5", 120.372, 47.486], ["M5", 120.372, 52.606],
    ["M5", 120.372, 57.726], ["M5", 120.372, 62.846], ["M5", 120.372, 67.966],
    ["M5", 120.372, 73.086], ["M5", 120.372, 78.206], ["M5", 120.372, 83.326],
    ["M5", 120.372, 88.446], ["M5", 120.372, 93.566], ["M5", 120.372, 98.686],
    ["M5", 120.372, 103.806], ["M5", 120.372, 108.926], ["M5", 120.372, 114.046],
    ["M5", 120.372, 119.166], ["M5", 120.372, 124.286], ["M5", 120.372, 129.406],
    ["M5", 120.372, 134.526], ["M5", 120.372, 139.646], ["M5", 120.372, 144.766],
    ["M5", 120.372, 149.886], ["M5", 125.772, 6.526], ["M5", 125.772, 11.646],
    ["M5", 125.772, 16.766], ["M5", 125.772, 21.886], ["M5", 125.772, 27.006],
    ["M5", 125.772, 32.126], ["M5", 125.772, 37.246], ["M5", 125.772, 42.366],
    ["M5", 125.772, 47.486], ["M5", 125.772, 52.606], ["M5", 125.772, 57.726],
    ["M5", 125.772, 62.846], ["M5", 125.772, 67.966], ["M5", 125.772, 73.086],
    ["M5", 125.772, 78.206], ["M5", 125.772, 83.326], ["M5", 125.772, 88.446],
    ["M5", 125.772, 93.566], ["M5", 125.772, 98.686], ["M5", 125.772, 103.806],
    ["M5", 125.772, 108.926], ["M5", 125.772, 114.046], ["M5", 125.772, 119.166],
    ["M5", 125.772, 124.286], ["M5", 125.772, 129.406], ["M5", 125.772, 134.526],
    ["M5", 125.772, 139.646], ["M5", 125.772, 144.766], ["M5", 125.772, 149.886],
    ["M5", 131.172, 6.526], ["M5", 131.172, 11.646], ["M5", 131.172, 16.766],
    ["M5", 131.172, 21.886], ["M5", 131.172, 27.006], ["M5", 131.172, 32.126],
    ["M5", 131.172, 37.246], ["M5", 131.172, 42.366], ["M5", 131.172, 47.486],
    ["M5", 131.172, 52.606], ["M5", 131.172, 57.726], ["M5", 131.172, 62.846],
    ["M5", 131.172, 67.966], ["M5", 131.172, 73.086], ["M5", 131.172, 78.206],
    ["M5", 131.172, 83.326], ["M5", 131.172, 88.446], ["M5", 131.172, 93.566],
    ["M5", 131.172, 98.686], ["M5", 131.172, 103.806], ["M5", 131.172, 108.926],
    ["M5", 131.172, 114.046], ["M5", 131.172, 119.166], ["M5", 131.172, 124.286],
    ["M5", 131.172, 129.406], ["M5", 131.172, 134.526], ["M5", 131.172, 139.646],
    ["M5", 131.172, 144.766], ["M5", 131.172, 149.886], ["M5", 136.572, 6.526],
    ["M5", 136.572, 11.646], ["M5", 136.572, 16.766], ["M5", 136.572, 21.886],
    ["M5", 136.572, 27.006], ["M5", 136.572, 32.126], ["M5", 136.572, 37.246],
    ["M5", 136.572, 42.366], ["M5", 136.572, 47.486], ["M5", 136.572, 52.606],
    ["M5", 136.572, 57.726], ["M5", 136.572, 62.846], ["M5", 136.572, 67.966],
    ["M5", 136.572, 73.086], ["M5", 136.572, 78.206], ["M5", 136.572, 83.326],
    ["M5", 136.572, 88.446], ["M5", 136.572, 93.566], ["M5", 136.572, 98.686],
    ["M5", 136.572, 103.806], ["M5", 136.572, 108.926], ["M5", 136.572, 114.046],
    ["M5", 136.572, 119.166], ["M5", 136.572, 124.286], ["M5", 136.572, 129.406],
    ["M5", 136.572, 134.526], ["M5", 136.572, 139.646], ["M5", 136.572, 144.766],
    ["M5", 136.572, 149.886], ["M5", 141.972, 6.526], ["M5", 141.972, 11.646],
    ["M5", 141.972, 16.766], ["M5", 141.972, 21.886], ["M5", 141.972, 27.006],
    ["M5", 141.972, 32.126], ["M5", 141.972, 37.246], ["M5", 141.972, 42.366],
    ["M5", 141.972, 47.486], ["M5", 141.972, 52.606], ["M5", 141.972, 57.726],
    ["M5", 141.972, 62.846], ["M5", 141.972, 67.966], ["M5", 141.972, 73.086],
    ["M5", 141.972, 78.206], ["M5", 141.972, 83.326], ["M5", 141.972, 88.446],
    ["M5", 141.972, 93.566], ["M5", 141.972, 98.686], ["M5", 141.972, 103.806],
    ["M5", 141.972, 108.926], ["M5", 141.972, 114.046], ["M5", 141.972, 119.166],
    ["M5", 141.972, 124.286], ["M5", 141.972, 129.406], ["M5", 141.972, 134.526],
    ["M5", 141.972, 139.646], ["M5", 141.972, 144.766], ["M5", 141.972, 149.886],
    ["M5", 147.372, 6.526], ["M5", 147.372, 11.646], ["M5", 147.372, 16.766],
    ["M5", 147.372, 21.886], ["M5", 147.372, 27.006], ["M5", 147.372, 32.126],
    ["M5", 147.372, 37.246], ["M5", 147.372, 42.366], ["M5", 147.372, 47.486],
    ["M5", 147.372, 52.606], ["M5", 147.372, 57.726], ["M5", 147.372, 62.846],
    ["M5", 147.372, 67.966], ["M5", 147.372, 73.086], ["M5", 147.372, 78.206],
    ["M5", 147.372, 83.326], ["M5", 147.372, 88.446], ["M5", 147.372, 93.566],
    ["M5", 147.372, 98.686], ["M5", 147.372, 103.806], ["M5", 147.372, 108.926],
    ["M5", 147.372, 114.046], ["M5", 147.372, 119.166], ["M5", 147.372, 124.286],
    ["M5", 147.372, 129.406], ["M5", 147.372, 134.526], ["M5", 147.372, 139.646],
    ["M5", 147.372, 144.766], ["M5", 147.372, 149.886],
]
sources.VSS = [
    ["M5", 1.380, 7.024], ["M5", 1.380, 12.144], ["M5", 1.380, 17.264],
    ["M5", 1.380, 22.384], ["M5", 1.380, 27.504], ["M5", 1.380, 32.624],
    ["M5", 1.380, 37.744], ["M5", 1.380, 42.864], ["M5", 1.380, 47.984],
    ["M5", 1.380, 53.104], ["M5", 1.380, 58.224], ["M5", 1.380, 63.344],
    ["M5", 1.380, 68.464], ["M5", 1.380, 73.584], ["M5", 1.380, 78.704],
    ["M5", 1.380, 83.824], ["M5", 1.380, 88.944], ["M5", 1.380, 94.064],
    ["M5", 1.380, 99.184], ["M5", 1.380, 104.304], ["M5", 1.380, 109.424],
    ["M5", 1.380, 114.544], ["M5", 1.380, 119.664], ["M5", 1.380, 124.784],
    ["M5", 1.380, 129.904], ["M5", 1.380, 135.024], ["M5", 1.380, 140.144],
    ["M5", 1.380, 145.264], ["M5", 1.380, 150.384], ["M5", 6.780, 7.024],
    ["M5", 6.780, 12.144], ["M5", 6.780, 17.264], ["M5", 6.780, 22.384],
    ["M5", 6.780, 27.504], ["M5", 6.780, 32.624], ["M5", 6.780, 37.744],
    ["M5", 6.780, 42.864], ["M5", 6.780, 47.984], ["M5", 6.780, 53.104],
    ["M5", 6.780, 58.224], ["M5", 6.780, 63.344], ["M5", 6.780, 68.464],
    ["M5", 6.780, 73.584], ["M5", 6.780, 78.704], ["M5", 6.780, 83.824],
    ["M5", 6.780, 88.944], ["M5", 6.780, 94.064], ["M5", 6.780, 99.184],
    ["M5", 6.780, 104.304], ["M5", 6.780, 109.424], ["M5", 6.780, 114.544],
    ["M5", 6.780, 119.664], ["M5", 6.780, 124.784], ["M5", 6.780, 129.904],
    ["M5", 6.780, 135.024], ["M5", 6.780, 140.144], ["M5", 6.780, 145.264],
    ["M5", 6.780, 150.384], ["M5", 12.180, 7.024], ["M5", 12.180, 12.144],
    ["M5", 12.180, 17.264], ["M5", 12.180, 22.384], ["M5", 12.180, 27.504],
    ["M5", 12.180, 32.624], ["M5", 12.180, 37.744], ["M5", 12.180, 42.864],
    ["M5", 12.180, 47.984], ["M5", 12.180, 53.104], ["M5", 12.180, 58.224],
    ["M5", 12.180, 63.344], ["M5", 12.180, 68.464], ["M5", 12.180, 73.584],
    ["M5", 12.180, 78.704], ["M5", 12.180, 83.824], ["M5", 12.180, 88.944],
    ["M5", 12.180, 94.064], ["M5", 12.180, 99.184], ["M5", 12.180, 104.304],
    ["M5", 12.180, 109.424], ["M5", 12.180, 114.544], ["M5", 12.180, 119.664],
    ["M5", 12.180, 124.784], ["M5", 12.180, 129.904], ["M5", 12.180, 135.024],
    ["M5", 12.180, 140.144], ["M5", 12.180, 145.264], ["M5", 12.180, 150.384],
    ["M5", 17.580, 7.024], ["M5", 17.580, 12.144], ["M5", 17.580, 17.264],
    ["M5", 17.580, 22.384], ["M5", 17.580, 27.504], ["M5", 17.580, 32.624],
    ["M5", 17.580, 37.744], ["M5", 17.580, 42.864], ["M5", 17.580, 47.984],
    ["M5", 17.580, 53.104], ["M5", 17.580, 58.224], ["M5", 17.580, 63.344],
    ["M5", 17.580, 68.464], ["M5", 17.580, 73.584], ["M5", 17.580, 78.704],
    ["M5", 17.580, 83.824], ["M5", 17.580, 88.944], ["M5", 17.580, 94.064],
    ["M5", 17.580, 99.184], ["M5", 17.580, 104.304], ["M5", 17.580, 109.424],
    ["M5", 17.580, 114.544], ["M5", 17.580, 119.664], ["M5", 17.580, 124.784],
    ["M5", 17.580, 129.904], ["M5", 17.580, 135.024], ["M5", 17.580, 140.144],
    ["M5", 17.580, 145.264], ["M5", 17.580, 150.384], ["M5", 22.980, 7.024],
    ["M5", 22.980, 12.144], ["M5", 22.980, 17.264], ["M5", 22.980, 22.384],
    ["M5", 22.980, 27.504], ["M5", 22.980, 32.624], ["M5", 22.980, 37.744],
    ["M5", 22.980, 42.864], ["M5", 22.980, 47.984], ["M5", 22.980, 53.104],
    ["M5", 22.980, 58.224], ["M5", 22.980, 63.344], ["M5", 22.980, 68.464],
    ["M5", 22.980, 73.584], ["M5", 22.980, 78.704], ["M5", 22.980, 83.824],
    ["M5", 22.980, 88.944], ["M5", 22.980, 94.064], ["M5", 22.980, 99.184],
    ["M5", 22.980, 104.304], ["M5", 22.980, 109.424], ["M5", 22.980, 114.544],
    ["M5", 22.980, 119.664], ["M5", 22.980, 124.784], ["M5", 22.980, 129.904],
    ["M5", 22.980, 135.024], ["M5", 22.980, 140.144], ["M5", 22.980, 145.264],
    ["M5", 22.980, 150.384], ["M5", 28.380, 7.024], ["M5", 28.380, 12.144],
    ["M5", 28.380, 17.264], ["M5", 28.380, 22.384], ["M5", 28.380, 27.504],
    ["M5", 28.380, 32.624], ["M5", 28.380, 37.744], ["M5", 28.380, 42.864],
    ["M5", 28.380, 47.984], ["M5", 28.380, 53.104], ["M5", 28.380, 58.224],
    ["M5", 28.380, 63.344], ["M5", 28.380, 68.464], ["M5", 28.380, 73.584],
    ["M5", 28.380, 78.704], ["M5", 28.380, 83.824], ["M5", 28.380, 88.944],
    ["M5", 28.380, 94.064], ["M5", 28.380, 99.184], ["M5", 28.380, 104.304],
    ["M5", 28.380, 109.424], ["M5", 28.380, 114.544], ["M5", 28.380, 119.664],
    ["M5", 28.380, 124.784], ["M5", 28.380, 129.904], ["M5", 28.380, 135.024],
    ["M5", 28.380, 140.144], ["M5", 28.380, 145.264], ["M5", 28.380, 150.384],
    ["M5", 33.780, 7.024], ["M5", 33.780, 12.144], ["M5", 33.780, 17.264],
    ["M5", 33.780, 22.384], ["M5", 33.780, 27.504], ["M5", 33.780, 32.624],
    ["M5", 33.780, 37.744], ["M5", 33.780, 42.864], ["M5", 33.780, 47.984],
    ["M5", 33.780, 53.104], ["M5", 33.780, 58.224], ["M5", 33.780, 63.344],
    ["M5", 33.780, 68.464], ["M5", 33.780, 73.584], ["M5", 33.780, 78.704],
    ["M5", 33.780, 83.824], ["M5", 33.780, 88.944], ["M5", 33.780, 94.064],
    ["M5", 33.780, 99.184], ["M5", 33.780, 104.304], ["M5", 33.780, 109.424],
    ["M5", 33.780, 114.544], ["M5", 33.780, 119.664], ["M5", 33.780, 124.784],
    ["M5", 33.780, 129.904], ["M5", 33.780, 135.024], ["M5", 33.780, 140.144],
    ["M5", 33.780, 145.264], ["M5", 33.780, 150.384], ["M5", 39.180, 7.024],
    ["M5", 39.180, 12.144], ["M5", 39.180, 17.264], ["M5", 39.180, 22.384],
    ["M5", 39.180, 27.504], ["M5", 39.180, 32.624], ["M5", 39.180, 37.744],
    ["M5", 39.180, 42.864], ["M5", 39.180, 47.984], ["M5", 39.180, 53.104],
    ["M5", 39.180, 58.224], ["M5", 39.180, 63.344], ["M5", 39.180, 68.464],
    ["M5", 39.180, 73.584], ["M5", 39.180, 78.704], ["M5", 39.180, 83.824],
    ["M5", 39.180, 88.944], ["M5", 39.180, 94.064], ["M5", 39.180, 99.184],
    ["M5", 39.180, 104.304], ["M5", 39.180, 109.424], ["M5", 39.180, 114.544],
    ["M5", 39.180, 119.664], ["M5", 39.180, 124.784], ["M5", 39.180, 129.904],
    ["M5", 39.180, 135.024], ["M5", 39.180, 140.144], ["M5", 39.180, 145.264],
    ["M5", 39.180, 150.384], ["M5", 44.580, 7.024], ["M5", 44.580, 12.144],
    ["M5", 44.580, 17.264], ["M5", 44.580, 22.384], ["M5", 44.580, 27.504],
    ["M5", 44.580, 32.624], ["M5", 44.580, 37.744], ["M5", 44.580, 42.864],
    ["M5", 44.580, 47.984], ["M5", 44.580, 53.104], ["M5", 44.580, 58.224],
    ["M5", 44.580, 63.344], ["M5", 44.580, 68.464], ["M5", 44.580, 73.584],
    ["M5", 44.580, 78.704], ["M5", 44.580, 83.824], ["M5", 44.580, 88.944],
    ["M5", 44.580, 94.064], ["M5", 44.580, 99.184], ["M5", 44.580, 104.304],
    ["M5", 44.580, 109.424], ["M5", 44.580, 114.544], ["M5", 44.580, 119.664],
    ["M5", 44.580, 124.784], ["M5", 44.580, 129.904], ["M5", 44.580, 135.024],
    ["M5", 44.580, 140.144], ["M5", 44.580, 145.264], ["M5", 44.580, 150.384],
    ["M5", 49.980, 7.024], ["M5", 49.980, 12.144], ["M5", 49.980, 17.264],
    ["M5", 49.980, 22.384], ["M5", 49.980, 27.504], ["M5", 49.980, 32.624],
    ["M5", 49.980, 37.744], ["M5", 49.980, 42.864], ["M5", 49.980, 47.984],
    ["M5", 49.980, 53.104], ["M5", 49.980, 58.224], ["M5", 49.980, 63.344],
    ["M5", 49.980, 68.464], ["M5", 49.980, 73.584], ["M5", 49.980, 78.704],
    ["M5", 49.980, 83.824], ["M5", 49.980, 88.944], ["M5", 49.980, 94.064],
    ["M5", 49.980, 99.184], ["M5", 49.980, 104.304], ["M5", 49.980, 109.424],
    ["M5", 49.980, 114.544], ["M5", 49.980, 119.664], ["M5", 49.980, 124.784],
    ["M5", 49.980, 129.904], ["M5", 49.980, 135.024], ["M5", 49.980, 140.144],
    ["M5", 49.980, 145.264], ["M5", 49.980, 150.384], ["M5", 55.380, 7.024],
    ["M5", 55.380, 12.144], ["M5", 55.380, 17.264], ["M5", 55.380, 22.384],
    ["M5", 55.380, 27.504], ["M5", 55.380, 32.624], ["M5", 55.380, 37.744],
    ["M5", 55.380, 42.864], ["M5", 55.380, 47.984], ["M5", 55.380, 53.104],
    ["M5", 55.380, 58.224], ["M5", 55.380, 63.344], ["M5", 55.380, 68.464],
    ["M5", 55.380, 73.584], ["M5", 55.380, 78.704], ["M5", 55.380, 83.824],
    ["M5", 55.380, 88.944], ["M5", 55.380, 94.064], ["M5", 55.380, 99.184],
    ["M5", 55.380, 104.304], ["M5", 55.380, 109.424], ["M5", 55.380, 114.544],
    ["M5", 55.380, 119.664], ["M5", 55.380, 124.784], ["M5", 55.380, 129.904],
    ["M5", 55.380, 135.024], ["M5", 55.380, 140.144], ["M5", 55.380, 145.264],
    ["M5", 55.380, 150.384], ["M5", 60.780, 7.024], ["M5", 60.780, 12.144],
    ["M5", 60.780, 17.264], ["M5", 60.780, 22.384], ["M5", 60.780, 27.504],
    ["M5", 60.780, 32.624], ["M5", 60.780, 37.744], ["M5", 60.780, 42.864],
    ["M5", 60.780, 47.984], ["M5", 60.780, 53.104], ["M5", 60.780, 58.224],
    ["M5", 60.780, 63.344], ["M5", 60.780, 68.464], ["M5", 60.780, 73.584],
    ["M5", 60.780, 78.704], ["M5", 60.780, 83.824], ["M5", 60.780, 88.944],
    ["M5", 60.780, 94.064], ["M5", 60.780, 99.184], ["M5", 60.780, 104.304],
    ["M5", 60.780, 109.424], ["M5", 60.780, 114.544], ["M5", 60.780, 119.664],
    ["M5", 60.780, 124.784], ["M5", 60.780, 129.904], ["M5", 60.780, 135.024],
    ["M5", 60.780, 140.144], ["M5", 60.780, 145.264], ["M5", 60.780, 150.384],
    ["M5", 66.180, 7.024], ["M5", 66.180, 12.144], ["M5", 66.180, 17.264],
    ["M5", 66.180, 22.384], ["M5", 66.180, 27.504], ["M5", 66.180, 32.624],
    ["M5", 66.180, 37.744], ["M5", 66.180, 42.864], ["M5", 66.180, 47.984],
    ["M5", 66.180, 53.104], ["M5", 66.180, 58.224], ["M5", 66.180, 63.344],
    ["M5", 66.180, 68.464], ["M5", 66.180, 73.584], ["M5", 66.180, 78.704],
    ["M5", 66.180, 83.824], ["M5", 66.180, 88.944], ["M5", 66.180, 94.064],
    ["M5", 66.180, 99.184], ["M5", 66.180, 104.304], ["M5", 66.180, 109.424],
    ["M5", 66.180, 114.544], ["M5", 66.180, 119.664], ["M5", 66.180, 124.784],
    ["M5", 66.180, 129.904], ["M5", 66.180, 135.024], ["M5", 66.180, 140.144],
    ["M5", 66.180, 145.264], ["M5", 66.180, 150.384], ["M5", 71.580, 7.024],
    ["M5", 71.580, 12.144], ["M5", 71.580, 17.264], ["M5", 71.580, 22.384],
    ["M5", 71.580, 27.504], ["M5", 71.580, 32.624], ["M5", 71.580, 37.744],
    ["M5", 71.580, 42.864], ["M5", 71.580, 47.984], ["M5", 71.580, 53.104],
    ["M5", 71.580, 58.224], ["M5", 71.580, 63.344], ["M5", 71.580, 68.464],
    ["M5", 71.580, 73.584], ["M5", 71.580, 78.704], ["M5", 71.580, 83.824],
    ["M5", 71.580, 88.944], ["M5", 71.580, 94.064], ["M5", 71.580, 99.184],
    ["M5", 71.580, 104.304], ["M5", 71.580, 109.424], ["M5", 71.580, 114.544],
    ["M5", 71.580, 119.664], ["M5", 71.580, 124.784], ["M5", 71.580, 129.904],
    ["M5", 71.580, 135.024], ["M5", 71.580, 140.144], ["M5", 71.580, 145.264],
    ["M5", 71.580, 150.384], ["M5", 76.980, 7.024], ["M5", 76.980, 12.144],
    ["M5", 76.980, 17.264], ["M5", 76.980, 22.384], ["M5", 76.980, 27.504],
    ["M5", 76.980, 32.624], ["M5", 76.980, 37.744], ["M5", 76.980, 42.864],
    ["M5", 76.980, 47.984], ["M5", 76.980, 53.104], ["M5", 76.980, 58.224],
    ["M5", 76.980, 63.344], ["M5", 76.980, 68.464], ["M5", 76.980, 73.584],
    ["M5", 76.980, 78.704], ["M5", 76.980, 83.824], ["M5", 76.980, 88.944],
    ["M5", 76.980, 94.064], ["M5", 76.980, 99.184], ["M5", 76.980, 104.304],
    ["M5", 76.980, 109.424], ["M5", 76.980, 114.544], ["M5", 76.980, 119.664],
    ["M5", 76.980, 124.784], ["M5", 76.980, 129.904], ["M5", 76.980, 135.024],
    ["M5", 76.980, 140.144], ["M5", 76.980, 145.264], ["M5", 76.980, 150.384],
    ["M5", 82.380, 7.024], ["M5", 82.380, 12.144], ["M5", 82.380, 17.264],
    ["M5", 82.380, 22.384], ["M5", 82.380, 27.504], ["M5", 82.380, 32.624],
    ["M5", 82.380, 37.744], ["M5", 82.380, 42.864], ["M5", 82.380, 47.984],
    ["M5", 82.380, 53.104], ["M5", 82.380, 58.224], ["M5", 82.380, 63.344],
    ["M5", 82.380, 68.464], ["M5", 82.380, 73.584], ["M5", 82.380, 78.704],
    ["M5", 82.380, 83.824], ["M5", 82.380, 88.944], ["M5", 82.380, 94.064],
    ["M5", 82.380, 99.184], ["M5", 82.380, 104.304], ["M5", 82.380, 109.424],
    ["M5", 82.380, 114.544], ["M5", 82.380, 119.664], ["M5", 82.380, 124.784],
    ["M5", 82.380, 129.904], ["M5", 82.380, 135.024], ["M5", 82.380, 140.144],
    ["M5", 82.380, 145.264], ["M5", 82.380, 150.384], ["M5", 87.780, 7.024],
    ["M5", 87.780, 12.144], ["M5", 87.780, 17.264], ["M5", 87.780, 22.384],
    ["M5", 87.780, 27.504], ["M5", 87.780, 32.624], ["M5", 87.780, 37.744],
    ["M5", 87.780, 42.864], ["M5", 87.780, 47.984], ["M5", 87.780, 53.104],
    ["M5", 87.780, 58.224], ["M5", 87.780, 63.344], ["M5", 87.780, 68.464],
    ["M5", 87.780, 73.584], ["M5", 87.780, 78.704], ["M5", 87.780, 83.824],
    ["M5", 87.780, 88.944], ["M5", 87.780, 94.064], ["M5", 87.780, 99.184],
    ["M5", 87.780, 104.304], ["M5", 87.780, 109.424], ["M5", 87.780, 114.544],
    ["M5", 87.780, 119.664], ["M5", 87.780, 124.784], ["M5", 87.780, 129.904],
    ["M5", 87.780, 135.024], ["M5", 87.780, 140.144], ["M5", 87.780, 145.264],
    ["M5", 87.780, 150.384], ["M5", 93.180, 7.024], ["M5", 93.180, 12.144],
    ["M5", 93.180, 17.264], ["M5", 93.180, 22.384], ["M5", 93.180, 27.504],
    ["M5", 93.180, 32.624], ["M5", 93.180, 37.744], ["M5", 93.180, 42.864],
    ["M5", 93.180, 47.984], ["M5", 93.180, 53.104], ["M5", 93.180, 58.224],
    ["M5", 93.180, 63.344], ["M5", 93.180, 68.464], ["M5", 93.180, 73.584],
    ["M5", 93.180, 78.704], ["M5", 93.180, 83.824], ["M5", 93.180, 88.944],
    ["M5", 93.180, 94.064], ["M5", 93.180, 99.184], ["M5", 93.180, 104.304],
    ["M5", 93.180, 109.424], ["M5", 93.180, 114.544], ["M5", 93.180, 119.664],
    ["M5", 93.180, 124.784], ["M5", 93.180, 129.904], ["M5", 93.180, 135.024],
    ["M5", 93.180, 140.144], ["M5", 93.180, 145.264], ["M5", 93.180, 150.384],
    ["M5", 98.580, 7.024], ["M5", 98.580, 12.144], ["M5", 98.580, 17.264],
    ["M5", 98.580, 22.384], ["M5", 98.580, 27.504], ["M5", 98.580, 32.624],
    ["M5", 98.580, 37.744], ["M5", 98.580, 42.864], ["M5", 98.580, 47.984],
    ["M5", 98.580, 53.104], ["M5", 98.580, 58.224], ["M5", 98.580, 63.344],
    ["M5", 98.580, 68.464], ["M5", 98.580, 73.584], ["M5", 98.580, 78.704],
    ["M5", 98.580, 83.824], ["M5", 98.580, 88.944], ["M5", 98.580, 94.064],
    ["M5", 98.580, 99.184], ["M5", 98.580, 104.304], ["M5", 98.580, 109.424],
    ["M5", 98.580, 114.544], ["M5", 98.580, 119.664], ["M5", 98.580, 124.784],
    ["M5", 98.580, 129.904], ["M5", 98.580, 135.024], ["M5", 98.580, 140.144],
    ["M5", 98.580, 145.264], ["M5", 98.580, 150.384], ["M5", 103.980, 7.024],
    ["M5", 103.980, 12.144], ["M5", 103.980, 17.264], ["M5", 103.980, 22.384],
    ["M5", 103.980, 27.504], ["M5", 103.980, 32.624], ["M5", 103.980, 37.744],
    ["M5", 103.980, 42.864], ["M5", 103.980, 47.984], ["M5", 103.980, 53.104],
    ["M5", 103.980, 58.224], ["M5", 103.980, 63.344], ["M5", 103.980, 68.464],
    ["M5", 103.980, 73.584], ["M5", 103.980, 78.704], ["M5", 103.980, 83.824],
    ["M5", 103.980, 88.944], ["M5", 103.980, 94.064], ["M5", 103.980, 99.184],
    ["M5", 103.980, 104.304], ["M5", 103.980, 109.424], ["M5", 103.980, 114.544],
    ["M5", 103.980, 119.664], ["M5", 103.980, 124.784], ["M5", 103.980, 129.904],
    ["M5", 103.980, 135.024], ["M5", 103.980, 140.144], ["M5", 103.980, 145.264],
    ["M5", 103.980, 150.384], ["M5", 109.380, 7.024], ["M5", 109.380, 12.144],
    ["M5", 109.380, 17.264], ["M5", 109.380, 22.384], ["M5", 109.380, 27.504],
    ["M5", 109.380, 32.624], ["M5", 109.380, 37.744], ["M5", 109.380, 42.864],
    ["M5", 109.380, 47.984], ["M5", 109.380, 53.104], ["M5", 109.380, 58.224],
    ["M5", 109.380, 63.344], ["M5", 109.380, 68.464], ["M5", 109.380, 73.584],
    ["M5", 109.380, 78.704], ["M5", 109.380, 83.824], ["M5", 109.380, 88.944],
    ["M5", 109.380, 94.064], ["M5", 109.380, 99.184], ["M5", 109.380, 104.304],
    ["M5", 109.380, 109.424], ["M5", 109.380, 114.544], ["M5", 109.380, 119.664],
    ["M5", 109.380, 124.784], ["M5", 109.380, 129.904], ["M5", 109.380, 135.024],
    ["M5", 109.380, 140.144], ["M5", 109.380, 145.264], ["M5", 109.380, 150.384],
    ["M5", 114.780, 7.024], ["M5", 114.780, 12.144], ["M5", 114.780, 17.264],
    ["M5", 114.780, 22.384], ["M5", 114.780, 27.504], ["M5", 114.780, 32.624],
    ["M5", 114.780, 37.744], ["M5", 114.780, 42.864], ["M5", 114.780, 47.984],
    ["M5", 114.780, 53.104], ["M5", 114.780, 58.224], ["M5", 114.780, 63.344],
    ["M5", 114.780, 68.464], ["M5", 114.780, 73.584], ["M5", 114.780, 78.704],
    ["M5", 114.780, 83.824], ["M5", 114.780, 88.944], ["M5", 114.780, 94.064],
    ["M5", 114.780, 99.184], ["M5", 114.780, 104.304], ["M5", 114.780, 109.424],
    ["M5", 114.780, 114.544], ["M5", 114.780, 119.664], ["M5", 114.780, 124.784],
    ["M5", 114.780, 129.904], ["M5", 114.780, 135.024], ["M5", 114.780, 140.144],
    ["M5", 114.780, 145.264], ["M5", 114.780, 150.384], ["M5", 120.180, 7.024],
    ["M5", 120.180, 12.144], ["M5", 120.180, 17.264], ["M5", 120.180, 22.384],
    ["M5", 120.180, 27.504], ["M5", 120.180, 32.624], ["M5", 120.180, 37.744],
    ["M5", 120.180, 42.864], ["M5", 120.180, 47.984], ["M5", 120.180, 53.104],
    ["M5", 120.180, 58.224], ["M5", 120.180, 63.344], ["M5", 120.180, 68.464],
    ["M5", 120.180, 73.584], ["M5", 120.180, 78.704], ["M5", 120.180, 83.824],
    ["M5", 120.180, 88.944], ["M5", 120.180, 94.064], ["M5", 120.180, 99.184],
    ["M5", 120.180, 104.304], ["M5", 120.180, 109.424], ["M5", 120.180, 114.544],
    ["M5", 120.180, 119.664], ["M5", 120.180, 124.784], ["M5", 120.180, 129.904],
    ["M5", 120.180, 135.024], ["M5", 120.180, 140.144], ["M5", 120.180, 145.264],
    ["M5", 120.180, 150.384], ["M5", 125.580, 7.024], ["M5", 125.580, 12.144],
    ["M5", 125.580, 17.264], ["M5", 125.580, 22.384], ["M5", 125.580, 27.504],
    ["M5", 125.580, 32.624], ["M5", 125.580, 37.744], ["M5", 125.580, 42.864],
    ["M5", 125.580, 47.984], ["M5", 125.580, 53.104], ["M5", 125.580, 58.224],
    ["M5", 125.580, 63.344], ["M5", 125.580, 68.464], ["M5", 125.580, 73.584],
    ["M5", 125.580, 78.704], ["M5", 125.580, 83.824], ["M5", 125.580, 88.944],
    ["M5", 125.580, 94.064], ["M5", 125.580, 99.184], ["M5", 125.580, 104.304],
    ["M5", 125.580, 109.424], ["M5", 125.580, 114.544], ["M5", 125.580, 119.664],
    ["M5", 125.580, 124.784], ["M5", 125.580, 129.904], ["M5", 125.580, 135.024],
    ["M5", 125.580, 140.144], ["M5", 125.580, 145.264], ["M5", 125.580, 150.384],
    ["M5", 130.980, 7.024], ["M5", 130.980, 12.144], ["M5", 130.980, 17.264],
    ["M5", 130.980, 22.384], ["M5", 130.980, 27.504], ["M5", 130.980, 32.624],
    ["M5", 130.980, 37.744], ["M5", 130.980, 42.864], ["M5", 130.980, 47.984],
    ["M5", 130.980, 53.104], ["M5", 130.980, 58.224], ["M5", 130.980, 63.344],
    ["M5", 130.980, 68.464], ["M5", 130.980, 73.584], ["M5", 130.980, 78.704],
    ["M5", 130.980, 83.824], ["M5", 130.980, 88.944], ["M5", 130.980, 94.064],
    ["M5", 130.980, 99.184], ["M5", 130.980, 104.304], ["M5", 130.980, 109.424],
    ["M5", 130.980, 114.544], ["M5", 130.980, 119.664], ["M5", 130.980, 124.784],
    ["M5", 130.980, 129.904], ["M5", 130.980, 135.024], ["M5", 130.980, 140.144],
    ["M5", 130.980, 145.264], ["M5", 130.980, 150.384], ["M5", 136.380, 7.024],
    ["M5", 136.380, 12.144], ["M5", 136.380, 17.264], ["M5", 136.380, 22.384],
    ["M5", 136.380, 27.504], ["M5", 136.380, 32.624], ["M5", 136.380, 37.744],
    ["M5", 136.380, 42.864], ["M5", 136.380, 47.984], ["M5", 136.380, 53.104],
    ["M5", 136.380, 58.224], ["M5", 136.380, 63.344], ["M5", 136.380, 68.464],
    ["M5", 136.380, 73.584], ["M5", 136.380, 78.704], ["M5", 136.380, 83.824],
    ["M5", 136.380, 88.944], ["M5", 136.380, 94.064], ["M5", 136.380, 99.184],
    ["M5", 136.380, 104.304], ["M5", 136.380, 109.424], ["M5", 136.380, 114.544],
    ["M5", 136.380, 119.664], ["M5", 136.380, 124.784], ["M5", 136.380, 129.904],
    ["M5", 136.380, 135.024], ["M5", 136.380, 140.144], ["M5", 136.380, 145.264],
    ["M5", 136.380, 150.384], ["M5", 141.780, 7.024], ["M5", 141.780, 12.144],
    ["M5", 141.780, 17.264], ["M5", 141.780, 22.384], ["M5", 141.780, 27.504],
    ["M5", 141.780, 32.624], ["M5", 141.780, 37.744], ["M5", 141.780, 42.864],
    ["M5", 141.780, 47.984], ["M5", 141.780, 53.104], ["M5", 141.780, 58.224],
    ["M5", 141.780, 63.344], ["M5", 141.780, 68.464], ["M5", 141.780, 73.584],
    ["M5", 141.780, 78.704], ["M5", 141.780, 83.824], ["M5", 141.780, 88.944],
    ["M5", 141.780, 94.064], ["M5", 141.780, 99.184], ["M5", 141.780, 104.304],
    ["M5", 141.780, 109.424], ["M5", 141.780, 114.544], ["M5", 141.780, 119.664],
    ["M5", 141.780, 124.784], ["M5", 141.780, 129.904], ["M5", 141.780, 135.024],
    ["M5", 141.780, 140.144], ["M5", 141.780, 145.264], ["M5", 141.780, 150.384],
    ["M5", 147.180, 7.024], ["M5", 147.180, 12.144], ["M5", 147.180, 17.264],
    ["M5", 147.180, 22.384], ["M5", 147.180, 27.504], ["M5", 147.180, 32.624],
    ["M5", 147.180, 37.744], ["M5", 147.180, 42.864], ["M5", 147.180, 47.984],
    ["M5", 147.180, 53.104], ["M5", 147.180, 58.224], ["M5", 147.180, 63.344],
    ["M5", 147.180, 68.464], ["M5", 147.180, 73.584], ["M5", 147.180, 78.704],
    ["M5", 147.180, 83.824], ["M5", 147.180, 88.944], ["M5", 147.180, 94.064],
    ["M5", 147.180, 99.184], ["M5", 147.180, 104.304], ["M5", 147.180, 109.424],
    ["M5", 147.180, 114.544], ["M5", 147.180, 119.664], ["M5", 147.180, 124.784],
    ["M5", 147.180, 129.904], ["M5", 147.180, 135.024], ["M5", 147.180, 140.144],
    ["M5", 147.180, 145.264], ["M5", 147.180, 150.384],
]

[[mode]]
name = "func"
sdc = ["constraints/cta_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cta_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their eight chains stitched on the placed database, and the RTL ties scan_out low"

[[macro]]
name = "fakeram_256x64"
