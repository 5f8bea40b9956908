# Counts the nets that cross horizontal cuts of the top, by driving and receiving unit.
import collections
import os
import re
import sys

import odb

MAX_DEPTH = 50


def unit_of(name):
    name = name.replace('\\', '')
    name = re.sub(r'\$.*$', '', name)
    name = re.sub(r'\[\d+\]', '[]', name)
    if '/' in name:
        return name.split('/')[0]
    if re.match(r'^_\d+_$', name):
        return 'glue'
    return re.sub(r'\.[^.]*$', '', name) if '.' in name else name


# An unnamed gate belongs to the units of the registers that feed it, found within a few levels of logic.
glue_units = {}


def glue_unit(inst):
    key = inst.getName()
    if key in glue_units:
        return glue_units[key]
    seen = set()
    front = [inst]
    found = collections.Counter()
    for _ in range(6):
        following = []
        for gate in front:
            for iterm in gate.getITerms():
                net = iterm.getNet() if iterm.isInputSignal() else None
                if net is None:
                    continue
                for source in net.getITerms():
                    source_inst = source.getInst()
                    if not source.isOutputSignal() or source_inst.getName() in seen:
                        continue
                    seen.add(source_inst.getName())
                    unit = unit_of(source_inst.getName())
                    if unit == 'glue' or is_buffer(source_inst):
                        following.append(source_inst)
                    elif source_inst.getMaster().isBlock():
                        found['partition'] += 1
                    else:
                        found[unit] += 1
                for bterm in net.getBTerms():
                    found['port ' + re.sub(r'\[\d+\]', '[]', bterm.getName())] += 1
        if found:
            break
        front = following
    name = 'glue of ' + '+'.join(unit for unit, _ in found.most_common(2)) if found else 'glue'
    glue_units[key] = name
    return name


def named_unit(inst):
    unit = unit_of(inst.getName())
    return glue_unit(inst) if unit == 'glue' else unit


def is_buffer(inst):
    master = inst.getMaster()
    return not master.isBlock() and re.match(r'(BUF|HB)', master.getName()) is not None


def pin_y(iterm):
    inst = iterm.getInst()
    if inst.getMaster().isBlock():
        return iterm.getBBox().yMin()
    return inst.getLocation()[1]


def driver_unit(net, depth=0):
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            return 'partition ' + re.sub(r'\[\d+\]', '[]', iterm.getMTerm().getName())
        if is_buffer(inst) and depth < MAX_DEPTH:
            return driver_unit(inst.findITerm('A').getNet(), depth + 1)
        return named_unit(inst)
    for bterm in net.getBTerms():
        return 'port ' + re.sub(r'\[\d+\]', '[]', bterm.getName())
    return 'undriven'


def load_units(net, depth=0):
    units = set()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            units.add('partition ' + re.sub(r'\[\d+\]', '[]', iterm.getMTerm().getName()))
        elif is_buffer(inst) and depth < MAX_DEPTH:
            output = inst.findITerm('Y').getNet()
            if output is not None:
                units |= load_units(output, depth + 1)
        else:
            units.add(named_unit(inst))
    for bterm in net.getBTerms():
        if bterm.getIoType() == 'OUTPUT':
            units.add('port ' + re.sub(r'\[\d+\]', '[]', bterm.getName()))
    return units


# Streams of the data flow, by the first unit name that a crossing net's driver or loads contain.
STREAMS = [
    ('scan', ('scan_',)),
    ('table master and drain engine', ('u_table_master', 'u_drain_engine', 'evict_', 'slot_valid', 'slot_draining')),
    ('drain merge and home port', ('gen_merge', 'u_home_port', 'home_')),
    ('sample stream', ('sample_', 'u_sample_merge')),
    ('table bus', ('tbl_', 'u_table_bus')),
    ('filter', ('u_filter',)),
    ('configuration', ('u_config', 'install_threshold', 'cfg_')),
    ('clamps and isolation', ('gen_clamp', 'u_clamp_cfg', 'iso')),
]


def stream_of(driver, loads):
    for text in (driver, ' '.join(loads)):
        for stream, keys in STREAMS:
            if any(key in text for key in keys):
                return stream
    return 'other'


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ['DB'])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows = int(os.environ.get('ROWS', '25'))
    for cut in os.environ['CUTS'].split():
        y_cut = int(round(float(cut) * dbu))
        counts = collections.Counter()
        streams = collections.Counter()
        for net in block.getNets():
            if net.getSigType() != 'SIGNAL':
                continue
            ys = [pin_y(iterm) for iterm in net.getITerms()]
            ys += [bterm.getBBox().yMin() for bterm in net.getBTerms()]
            if not (any(y < y_cut for y in ys) and any(y >= y_cut for y in ys)):
                continue
            loads = sorted(load_units(net))
            driver = driver_unit(net)
            streams[stream_of(driver, loads)] += 1
            if len(loads) > 3:
                loads = loads[:3] + ['+%d' % (len(loads) - 3)]
            counts[(driver, ', '.join(loads))] += 1
        if not counts:
            sys.exit('no net crosses y = %s um' % cut)
        print('y = %s um: %d nets' % (cut, sum(counts.values())))
        for stream, count in streams.most_common():
            print('  %5d  stream: %s' % (count, stream))
        for (driver, loads), count in counts.most_common(rows):
            print('  %5d  %s -> %s' % (count, driver, loads))
        rest = sum(counts.values()) - sum(count for _, count in counts.most_common(rows))
        print('  %5d  other' % rest)


main()
