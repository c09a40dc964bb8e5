# Flush reader lead model

import argparse
import itertools
import sys

CREDITS = 5
BUFFER_DEPTH = 4
READ_LATENCY = 3
HOLD_LEAD = 4


# run one bank reader over a write pattern and a pop pattern, as zae_flush_reader does
def bank_reader(writes, pops, bank=0):
    credit = 0
    stages = [False] * READ_LATENCY
    held = False
    count = 0
    direct = []
    leads = []
    for t, (written, pop) in enumerate(zip(writes, pops)):
        holding = held or stages[-1]
        from_buffer = count > 0
        if pop and not (from_buffer or holding):
            return t, direct, leads
        if pop:
            leads.append((t, credit))
        take_direct = pop and not from_buffer
        pop_buffer = pop and from_buffer
        move = holding and not take_direct and (count != BUFFER_DEPTH or pop_buffer)
        issue = written != bank and (credit < CREDITS or pop)
        if take_direct:
            direct.append(t)
        held = holding and not take_direct and not move
        count += int(move) - int(pop_buffer)
        credit += int(issue) - int(pop)
        stages = [issue] + stages[:-1]
    return None, direct, leads


# bank written in each cycle: alternating words, with extra cycles at two append boundaries
def stream(first_bank, boundaries, length):
    writes = []
    bank = first_bank
    for run_length, extra, next_bank in boundaries:
        writes += [(bank + i) % 2 for i in range(run_length)]
        writes += list(extra)
        bank = next_bank
    while len(writes) < length:
        writes.append(bank)
        bank ^= 1
    return writes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--same-bank", type=int, default=1,
                        help="words that may be written between two appends (a finish's padded word)")
    args = parser.parse_args()

    # Between the last word of one append and the first of the next the top can put an idle
    # cycle and one Zone Finish, whose padded word may be in either bank. A second finish keeps
    # the next append out of the top's command queue, which leaves idle cycles.
    extras = [()]
    for size in range(1, args.same_bank + 2):
        for extra in itertools.product([0, 1, None], repeat=size):
            if sum(1 for x in extra if x is not None) <= args.same_bank:
                extras.append(extra)
    print(f"flush_lead: {len(extras)} boundary patterns with up to {args.same_bank} written words between appends")

    lowest = None
    found = 0
    cases = 0
    for pop_phase, first_bank, next1, next2 in itertools.product((0, 1), repeat=4):
        for extra1, extra2 in itertools.product(extras, repeat=2):
            for gap in (129, 200, 300):
                writes = stream(first_bank, [(200, extra1, next1), (gap, extra2, next2)], 900)
                pops = [t >= 40 and t % 2 == pop_phase for t in range(len(writes))]
                underrun, direct, leads = bank_reader(writes, pops)
                second = 200 + len(extra1) + gap
                between = [lead for t, lead in leads if 260 < t < second - 5]
                after = [lead for t, lead in leads if t > second]
                cases += 1

                # the request hold refills a reader below four between the boundaries
                if min(between) < HOLD_LEAD:
                    continue
                # a direct take needs the reader two reads ahead, so three must hold
                low = min(after)
                lowest = low if lowest is None else min(lowest, low)
                if underrun is not None or direct or low < 3:
                    found += 1
                    if found <= 5:
                        print(f"flush_lead: lead {low}, {len(direct)} direct takes, underrun {underrun}: "
                              f"pops on phase {pop_phase}, boundaries {extra1} and {extra2} {gap} cycles apart")
        print(f"flush_lead: pop phase {pop_phase}, first bank {first_bank}, next banks {next1} {next2} done")

    print(f"flush_lead: {cases} cases, lowest lead after the second boundary {lowest}, "
          f"{found} below three reads ahead, with a direct take or with an underrun")
    if found:
        print("flush_lead: FAIL")
        return 1
    print("flush_lead: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
