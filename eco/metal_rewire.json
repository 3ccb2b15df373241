{
  "note": "Rewire of the routed spare top for the flush of static entries, in the routed netlist's names. Ways 0 and 1: the AND that forms valid & ~static takes ~static | key[0] (NAND2 of static and ~key[0]) and the age register's load keeps the old product (NOR2 of static and ~valid). Ways 2 and 3: the flush step's loads of ~static take ~static | key[0]. Every way: the flush step's loads of static take static & ~key[0] (NOR2 of ~static and key[0], key[0] from an inverter). eco/metal_difference.py --prove proves it against the resynthesized patched top.",
  "gates": [
    {
      "name": "metal_gate_1",
      "cell": "NAND2x1_ASAP7_75t_L",
      "pins": {
        "A": "_06596_",
        "B": "_00728_",
        "Y": "metal_net_1"
      }
    },
    {
      "name": "metal_gate_2",
      "cell": "NAND2x1_ASAP7_75t_L",
      "pins": {
        "A": "_06599_",
        "B": "_00728_",
        "Y": "metal_net_2"
      }
    },
    {
      "name": "metal_gate_3",
      "cell": "NAND2x1_ASAP7_75t_L",
      "pins": {
        "A": "_06597_",
        "B": "_00728_",
        "Y": "metal_net_3"
      }
    },
    {
      "name": "metal_gate_4",
      "cell": "NAND2x1_ASAP7_75t_L",
      "pins": {
        "A": "_06598_",
        "B": "_00728_",
        "Y": "metal_net_4"
      }
    },
    {
      "name": "metal_gate_5",
      "cell": "NOR2x1_ASAP7_75t_L",
      "pins": {
        "A": "_06596_",
        "B": "_05448_",
        "Y": "metal_net_5"
      }
    },
    {
      "name": "metal_gate_6",
      "cell": "NOR2x1_ASAP7_75t_L",
      "pins": {
        "A": "_06599_",
        "B": "_05449_",
        "Y": "metal_net_6"
      }
    },
    {
      "name": "metal_gate_7",
      "cell": "INVx1_ASAP7_75t_L",
      "pins": {
        "A": "_00728_",
        "Y": "metal_net_7"
      }
    },
    {
      "name": "metal_gate_8",
      "cell": "NOR2x1_ASAP7_75t_L",
      "pins": {
        "A": "_05444_",
        "B": "metal_net_7",
        "Y": "metal_net_8"
      }
    },
    {
      "name": "metal_gate_9",
      "cell": "NOR2x1_ASAP7_75t_L",
      "pins": {
        "A": "_05445_",
        "B": "metal_net_7",
        "Y": "metal_net_9"
      }
    },
    {
      "name": "metal_gate_10",
      "cell": "NOR2x1_ASAP7_75t_L",
      "pins": {
        "A": "_05446_",
        "B": "metal_net_7",
        "Y": "metal_net_10"
      }
    },
    {
      "name": "metal_gate_11",
      "cell": "NOR2x1_ASAP7_75t_L",
      "pins": {
        "A": "_05447_",
        "B": "metal_net_7",
        "Y": "metal_net_11"
      }
    }
  ],
  "moves": [
    {
      "instance": "_19029_",
      "pin": "A",
      "net": "metal_net_1"
    },
    {
      "instance": "_22889_",
      "pin": "B1",
      "net": "metal_net_5"
    },
    {
      "instance": "_19031_",
      "pin": "A",
      "net": "metal_net_2"
    },
    {
      "instance": "_22890_",
      "pin": "B1",
      "net": "metal_net_6"
    },
    {
      "instance": "_19032_",
      "pin": "A1",
      "net": "metal_net_3"
    },
    {
      "instance": "_22640_",
      "pin": "B3",
      "net": "metal_net_3"
    },
    {
      "instance": "_22809_",
      "pin": "B3",
      "net": "metal_net_3"
    },
    {
      "instance": "_19032_",
      "pin": "B1",
      "net": "metal_net_4"
    },
    {
      "instance": "_22814_",
      "pin": "A3",
      "net": "metal_net_4"
    },
    {
      "instance": "_18132_",
      "pin": "A2",
      "net": "metal_net_8"
    },
    {
      "instance": "_19981_",
      "pin": "A2",
      "net": "metal_net_9"
    },
    {
      "instance": "_20411_",
      "pin": "A2",
      "net": "metal_net_10"
    },
    {
      "instance": "_20881_",
      "pin": "A2",
      "net": "metal_net_11"
    },
    {
      "instance": "_22628_",
      "pin": "B2",
      "net": "metal_net_11"
    }
  ]
}
