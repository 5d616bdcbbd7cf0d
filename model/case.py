# Test case container and model run

from dataclasses import dataclass, field

from model.tile import Tile, apply_image


@dataclass
class Case:
    name: str
    writes: list
    lane_in0: list = field(default_factory=list)
    lane_in1: list = field(default_factory=list)
    table_use: list = field(default_factory=list)
    loopback: bool = False
    table_depth_max: int = 16
    figures: dict = field(default_factory=dict)
    notes: str = ""
    # Filled by simulate()
    lane_out0: list = field(default_factory=list)
    lane_out1: list = field(default_factory=list)
    runs: list = field(default_factory=list)
    tile: object = None

    def table_depth_min(self):
        return max(4, max(max(use.values()) for use in self.table_use))


def simulate(case, table_depth=None, max_cycles=2_000_000):
    """Run a case through the model and record outputs and per-run status."""
    depth = table_depth or min(16, case.table_depth_max)
    tile = Tile(table_depth=depth)
    if case.loopback:
        runs = run_loopback(tile, case, max_cycles)
    else:
        runs = apply_image(tile, case.writes, case.lane_in0, case.lane_in1, max_cycles)
        if tile.lane_in[0] or tile.lane_in[1]:
            raise AssertionError("%s: lane inputs left unread (%d, %d)" % (case.name, len(tile.lane_in[0]), len(tile.lane_in[1])))
    case.lane_out0 = list(tile.lane_out[0])
    case.lane_out1 = list(tile.lane_out[1])
    case.runs = runs
    case.tile = tile
    return case


def run_loopback(tile, case, max_cycles):
    """Replay the image with lane_out0 fed back into lane_in0."""
    from model.isa import ADDR_CONTROL

    runs = []
    tile.lane_in[1].extend(case.lane_in1)
    for address, data in case.writes:
        if tile.ring_write(address, data) != "DONE":
            raise AssertionError("ring write %04x refused" % address)
        if address == ADDR_CONTROL and data >> 8 & 1:
            forwarded = 0
            while tile.running():
                if tile.cycle >= max_cycles:
                    raise AssertionError("loopback run does not finish")
                while forwarded < len(tile.lane_out[0]):
                    tile.lane_in[0].append(tile.lane_out[0][forwarded])
                    forwarded += 1
                tile.step_cycle()
            runs.append({
                "cycles": tile.cycle,
                "status": tile.status() & 0xFF,
                "collisions": tile.collisions,
                "outputs": (len(tile.lane_out[0]), len(tile.lane_out[1])),
            })
    return runs
