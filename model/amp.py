"""Amplifier bank, coupled ports and the closed nulling loop at sample level."""

import argparse
import math

import numpy as np

from model import rutile_model as rm

HYBRID = rm.hybrid_matrix()

BEAM_AMPLITUDE = 1000
LOOP_DELAY = 16
CONTROL_LATENCY = 16
GAIN_ERROR = 0.1
PHASE_ERROR = 0.1

# loop settings: step_shift from 2^step_shift = d A^2 N / 8 for N tracked pairs,
# which puts the mean step at half the fastest stable gain
DITHER = 4
SETTLE = 64
STEP_SHIFT = 22
STEP_MAX = 8
POWER_SHIFT = 0


def beam_bins():
    return [40 + 56 * b for b in range(rm.PATHS)]


def tracked_beams(lane, engines):
    offsets = (1, 4, 6)[:engines]
    return [(lane + offset) % rm.PATHS for offset in offsets]


def fixed_schedule(pair, engines=1):
    """BIN_INDEX[lane][slot] for a pair when software never changes the bins."""
    bins = beam_bins()
    return [[bins[beam] for beam in tracked_beams(lane, engines)] for lane in range(rm.LANES)]


def rotating_bins(step, engines=1):
    """BIN_INDEX[lane][slot] that software writes at the given step of the rotation.

    Slot s of lane l tracks beam l XOR x, with x = (step + 2 (engines l + s)) mod 7 + 1,
    so in every seven steps each lane tracks each other beam once.
    """
    bins = beam_bins()
    table = []
    for lane in range(rm.LANES):
        patterns = [(step + 2 * (engines * lane + slot)) % (rm.PATHS - 1) + 1 for slot in range(engines)]
        table.append([bins[lane ^ pattern] for pattern in patterns])
    return table


def rotating_schedule(pair, engines=1):
    """Bin indices of pair number pair (0 for the first pair after run is set).

    Step 0 is written before run is set and step u after update u is done. That
    write is sampled at the next sample point, so the first two pairs share step 0.
    """
    return rotating_bins(max(pair - 1, 0), engines)


def hardware_schedule(pair, engines=1):
    """Bin indices of a pair under the rotation in hardware, with every update committed.

    Slot 0 of each lane comes from BEAM_BIN at the pair's rotation step, and slots
    1 and up keep the fixed BIN_INDEX values.
    """
    rotation = rm.BinRotation(beam_bins())
    rotation.set_run(True)
    rotation.set_rotate(True)
    rotation.step = rm.pair_steps([rm.PAIR_COMMIT] * (pair + 1))[pair]
    return rotation.indices(fixed_schedule(pair, engines))


class AmplifierBank:
    def __init__(self, seed):
        generator = np.random.default_rng(seed)
        error = generator.uniform(-GAIN_ERROR, GAIN_ERROR, rm.PATHS)
        phase = generator.uniform(-PHASE_ERROR, PHASE_ERROR, rm.PATHS)
        self.gains = (1 + error) * np.exp(1j * phase)
        self.theta = generator.uniform(0, 2 * np.pi, rm.PATHS)

    def beams(self, vectors):
        """12-bit beam vectors for DAC vector numbers m, shape (len(m), 8)."""
        m = np.asarray(vectors, dtype=np.float64)[:, None]
        k = np.array(beam_bins(), dtype=np.float64)[None, :]
        angle = 2 * np.pi * k * m / 1024 + self.theta[None, :]
        beam_i = rm.round_half_up(BEAM_AMPLITUDE * np.cos(angle))
        beam_q = rm.round_half_up(BEAM_AMPLITUDE * np.sin(angle))
        return beam_i, beam_q

    def coupled_ports(self, dac_i, dac_q):
        """Lane samples of ports 0..3 for DAC vectors, rounded and saturated to 15 bits."""
        dac = dac_i + 1j * dac_q
        outputs = (self.gains[None, :] * dac) @ HYBRID.conj()
        lanes = outputs[:, :rm.LANES]
        lane_i = rm.saturate(rm.round_half_up(lanes.real), rm.LANE_BITS)
        lane_q = rm.saturate(rm.round_half_up(lanes.imag), rm.LANE_BITS)
        return lane_i, lane_q

    def coupling(self, weight_i, weight_q):
        """Beam-to-port matrix L (port, beam) for the given weights, unity at 256."""
        z = self.gains * (np.asarray(weight_i) + 1j * np.asarray(weight_q)) / rm.WEIGHT_UNITY
        return (HYBRID.conj().T * z[None, :]) @ HYBRID / 8


def leakage_figures(bank, weight_i, weight_q, pairs):
    """Undithered leakage in dB relative to the wanted beam, and the wanted level in dB.

    pairs holds the tracked (lane, beam) pairs.
    """
    coupling = bank.coupling(weight_i, weight_q)
    wanted = abs(coupling[0, 0]) ** 2
    tracked = [abs(coupling[lane, beam]) ** 2 for lane, beam in pairs]
    off_diagonal = np.abs(coupling) ** 2
    np.fill_diagonal(off_diagonal, 0)
    return {
        "tracked_db": 10 * math.log10(np.mean(tracked) / wanted),
        "all_db": 10 * math.log10(off_diagonal.sum() / (rm.PATHS * (rm.PATHS - 1)) / wanted),
        "wanted_db": 10 * math.log10(wanted),
    }


def schedule_pairs(bin_index):
    """(lane, beam) pairs tracked with the bin indices BIN_INDEX[lane][slot]."""
    beams = {index: beam for beam, index in enumerate(beam_bins())}
    return [(lane, beams[index]) for lane, slots in enumerate(bin_index) for index in slots]


def closed_loop(seed, updates=10, d=DITHER, settle=SETTLE, step_shift=STEP_SHIFT, step_max=STEP_MAX,
                power_shift=POWER_SHIFT, engines=2, loop_delay=LOOP_DELAY, control_latency=CONTROL_LATENCY,
                schedule=fixed_schedule):
    """Run the loop from reset for a number of updates.

    Lane sample n carries DAC vector 2 (n - loop_delay). The weights of a dwell
    reach the multipliers control_latency lane samples after the dwell starts.
    schedule(pair, engines) gives the bin indices of each pair. A changed index
    restarts the fill at the first plus frame, and the plus window still holds
    only samples after the restart, so the powers are taken as for fixed bins.
    Returns one record per update, record 0 being the state before the first.
    """
    bank = AmplifierBank(seed)
    controller = rm.Controller(d=d, step_shift=step_shift, step_max=step_max)
    dwell = settle + rm.WINDOW
    switch = loop_delay + control_latency

    previous_i, previous_q = rm.effective_weights(controller.weight_i, controller.weight_q)
    history = []
    record = leakage_figures(bank, controller.weight_i, controller.weight_q, schedule_pairs(schedule(0, engines)))
    record.update(update=0, measured_db=None, difference=None, weight_i=list(controller.weight_i),
                  weight_q=list(controller.weight_q), carry=(0, 0))
    history.append(record)

    start = 0
    for update in range(1, updates + 1):
        bin_index = schedule(update - 1, engines)
        controller.start_pair()
        powers = {}
        for polarity in (1, -1):
            eff_i, eff_q = controller.effective(polarity)
            lanes_n = start + np.arange(dwell)
            vectors = 2 * (lanes_n - loop_delay)
            beam_i, beam_q = bank.beams(vectors)
            path_i, path_q = rm.hybrid_network(beam_i, beam_q)
            late = (lanes_n >= start + switch)[:, None]
            use_i = np.where(late, eff_i[None, :], previous_i[None, :])
            use_q = np.where(late, eff_q[None, :], previous_q[None, :])
            dac_i, dac_q = rm.weight_multiply(path_i, path_q, use_i, use_q)
            lane_i, lane_q = bank.coupled_ports(dac_i, dac_q)

            window = slice(dwell - rm.WINDOW, dwell)
            first_offset = start + dwell - rm.WINDOW
            values = []
            for lane in range(rm.LANES):
                for index in bin_index[lane]:
                    acc_i, acc_q = rm.window_sum(lane_i[window, lane], lane_q[window, lane], index, first_offset)
                    values.append(rm.bin_power(acc_i, acc_q, power_shift))
            powers[polarity] = values
            previous_i, previous_q = eff_i, eff_q
            start += dwell

        difference, _, _ = controller.finish_pair(powers[1], powers[-1])
        record = leakage_figures(bank, controller.weight_i, controller.weight_q, schedule_pairs(bin_index))
        mean_power = (sum(powers[1]) + sum(powers[-1])) / 2
        record.update(update=update, measured_db=10 * math.log10(max(mean_power, 1)), difference=difference,
                      weight_i=list(controller.weight_i), weight_q=list(controller.weight_q),
                      carry=(controller.carry_i, controller.carry_q))
        history.append(record)
    return history


def print_history(history):
    print("update  measured(dB)  tracked(dBc)  all(dBc)  wanted(dB)  D")
    for record in history:
        measured = "-" if record["measured_db"] is None else "%.1f" % record["measured_db"]
        difference = "-" if record["difference"] is None else str(record["difference"])
        print("%6d  %12s  %12.1f  %8.1f  %10.3f  %s" % (record["update"], measured, record["tracked_db"],
                                                         record["all_db"], record["wanted_db"], difference))


def print_summary(histories):
    print("seed  all pairs (dB)  wanted (dB)")
    changes = []
    for seed, history in histories:
        change = history[-1]["all_db"] - history[0]["all_db"]
        wanted = max(abs(record["wanted_db"] - history[0]["wanted_db"]) for record in history)
        changes.append(change)
        print("%4d  %14.2f  %11.3f" % (seed, change, wanted))
    rises = sum(1 for change in changes if change >= 0)
    print("mean %.2f dB, worst %.2f dB, %d of %d seeds without a fall" % (np.mean(changes), max(changes), rises,
                                                                        len(changes)))


SCHEDULES = {"fixed": fixed_schedule, "rotating": rotating_schedule, "hardware": hardware_schedule}


def main():
    parser = argparse.ArgumentParser(description="closed nulling loop at sample level")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--updates", type=int, default=10)
    parser.add_argument("--d", type=int, default=DITHER)
    parser.add_argument("--settle", type=int, default=SETTLE)
    parser.add_argument("--step-shift", type=int, default=STEP_SHIFT)
    parser.add_argument("--step-max", type=int, default=STEP_MAX)
    parser.add_argument("--power-shift", type=int, default=POWER_SHIFT)
    parser.add_argument("--engines", type=int, default=2)
    parser.add_argument("--schedule", choices=sorted(SCHEDULES), default="fixed")
    parser.add_argument("--summary", action="store_true",
                        help="one line per seed: change of the leakage over all 56 pairs and of the wanted beam")
    arguments = parser.parse_args()
    histories = []
    for seed in arguments.seeds:
        history = closed_loop(seed, arguments.updates, arguments.d, arguments.settle, arguments.step_shift,
                              arguments.step_max, arguments.power_shift, arguments.engines,
                              schedule=SCHEDULES[arguments.schedule])
        histories.append((seed, history))
        if not arguments.summary:
            print("seed %d" % seed)
            print_history(history)
    if arguments.summary:
        print_summary(histories)


if __name__ == "__main__":
    main()
