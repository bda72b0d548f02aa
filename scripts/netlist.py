# Flat gate-level netlist reader

import json
import os
import subprocess


class Netlist:
    def __init__(self, path, liberty_files, workdir, top='lacewing_mctx'):
        os.makedirs(workdir, exist_ok=True)
        output = os.path.join(workdir, os.path.basename(path) + '.json')
        script = 'read_liberty -lib %s; read_verilog %s; hierarchy -top %s; write_json %s' % (
            ' '.join(liberty_files), path, top, output)
        print('netlist: reading %s' % path, flush=True)
        result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError('yosys could not read %s:\n%s' % (path, result.stderr or result.stdout))
        with open(output) as handle:
            design = json.load(handle)['modules'][top]

        self.ports = design['ports']
        self.cells = design['cells']
        self.names = {}
        for hidden in (1, 0):
            for name, net in design['netnames'].items():
                if net.get('hide_name', 0) != hidden:
                    continue
                for index, bit in enumerate(net['bits']):
                    self.names[bit] = name if len(net['bits']) == 1 else '%s[%d]' % (name, index)

        # Map every bit to what drives it and to the pins that read it
        self.driver = {}
        self.loads = {}
        for name, port in self.ports.items():
            if port['direction'] == 'input':
                for index, bit in enumerate(port['bits']):
                    self.driver[bit] = ('port', name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell['connections'].items():
                direction = cell['port_directions'].get(pin, 'input')
                for index, bit in enumerate(bits):
                    if direction == 'output':
                        self.driver[bit] = ('cell', name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        print('netlist: %d cells, %d ports' % (len(self.cells), len(self.ports)), flush=True)

    def net_name(self, bit):
        if bit in ('0', '1', 'x', 'z'):
            return "1'b" + bit
        return self.names.get(bit, 'net %s' % bit)

    def pin_bits(self, cell, pin):
        return self.cells[cell]['connections'].get(pin, [])

    def cell_type(self, cell):
        return self.cells[cell]['type']
